# Timing model of one mode at one corner, and the corner's SPEF

source flow/lib.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set kit [dict get {slow SS typical TT fast FF} $corner]

# Typical libraries, unpacked with the same clock gate fix as flow/setup.tcl
# applies at SS and FF
if {$kit eq "TT"} {
  file mkdir $lib_dir
  foreach file [liberty_files TT] {
    if {[file exists $file]} {
      continue
    }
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
    regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set output [open $file.part w]
    puts -nonewline $output $text
    close $output
    file rename -force $file.part $file
  }
}

# One corner alone in the session, so that no other corner's delays leak
# into the model
read_db $results/6_final.odb
foreach file [liberty_files $kit] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Parasitics. The function session extracts them, and both sessions read
# them from the SPEF, because the timer sees no parasitics that
# extract_parasitics leaves in the database.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/6_final_$corner.spef
}
read_spef $results/6_final_$corner.spef

# Timing model. The mode's constraints leave out the input drivers here,
# because write_timing_model would count them into every arc.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_${mode}_[string tolower $kit] -cell_name $top $results/${top}_${mode}_$corner.lib.part

# The split ports keep the database's escaped brackets in the model
# (m_axis_tdata\[0\]), which then match no port of the netlist or pin of the
# LEF. Plain brackets match both.
set input [open $results/${top}_${mode}_$corner.lib.part r]
set text [read $input]
close $input
regsub -all {\\([][])} $text {\1} text
set output [open $results/${top}_${mode}_$corner.lib w]
puts -nonewline $output $text
close $output
file delete $results/${top}_${mode}_$corner.lib.part
