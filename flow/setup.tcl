# Kit libraries for the flow: unpacked liberty at both corners, checked to load

source flow/lib.tcl

file mkdir $lib_dir
foreach corner {SS FF} {
  foreach file [liberty_files $corner] {
    set packed $platform/lib/NLDM/[file tail $file].gz
    if {![file exists $packed]} {
      set packed $platform/lib/NLDM/[file tail $file]
    }
    set input [open $packed r]
    if {[file extension $packed] eq ".gz"} {
      zlib push gunzip $input
    }
    set text [read $input]
    close $input

    # A clock gate held open by SE passes no rising edge in OpenSTA, since the
    # condition on its falling-only arc disables the default arc. Drop it.
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text

    set output [open $file.part w]
    puts -nonewline $output $text
    close $output
    file rename -force $file.part $file
  }
}

read_physical
read_timing

set handle [open $reports/0_setup.txt w]
foreach corner {SS FF} {
  puts $handle "$corner: [llength [liberty_files $corner]] cell libraries"
}
foreach macro $macros {
  set master [[ord::get_db] findMaster $macro]
  puts $handle "$macro: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
}
close $handle
