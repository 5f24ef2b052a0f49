# Synthesis of the flat block at the slow corner (yosys -c)

yosys -import
package require json

set lib_dir $::env(LIB_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# Slow-corner libraries
set liberty {}
foreach vt $::env(VT_LIST) {
  lappend liberty {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib]]
}
set flop_liberty [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(VT_LIST) 0]VT_SS_nldm_*.lib]
set macros [dict get $design macros]

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Cells and macros as black boxes
foreach file $liberty {
  read_liberty -lib -ignore_miss_func $file
}
foreach macro $macros {
  read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# RTL
read_slang --keep-hierarchy --top $top {*}[dict get $design files]
hierarchy -check -top $top

# Units keep their boundaries until mapping, so that they can be counted
# and ABC works on one unit at a time. Submodules fold into their unit.
set units {lane_rx lane_control input_sched pfb ubuf farrow nco tracker axis_out reg_bridge csr}
foreach module [tee -q -s result.string select -list-mod =A:*] {
  foreach unit $units {
    if {[string match "$unit\$*" $module] || $module eq $unit} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}
flatten
hierarchy -check -top $top

# Register arrays become one register per entry before the generic passes,
# which would otherwise merge neighbouring entries into wider words and name
# the flops after those words
yosys proc
memory_collect
memory_map

# Assertions and prints stay in simulation
chformal -remove
delete {t:$print}

# Keep the clock gates and the macros
select -set kept t:ICG* t:fakeram*
setattr -set keep 1 @kept
select -clear

# Generic synthesis
synth -top $top -booth -run :fine
synth -top $top -booth -extra-map $platform/../common/lcu_kogge_stone.v -run fine:check -noabc
opt -purge

# Flops keep the names of their registers
yosys rename -wire -move-to-cell t:$*dff* t:$*DFF*
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

# Logic mapping for delay at the slow corner
setundef -zero
set constraint [file join $results abc.constr]
set handle [open $constraint w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
set abc_liberty {}
foreach file $liberty {
  lappend abc_liberty -liberty $file
}
# ABC's dc2 rewriting turns the Kogge-Stone carry networks of the tracker's
# and the Farrow unit's wide adders into ripple chains: in candidate A of
# release 1.3, the correlator's running sums came out of ABC at 766 ps for
# a target of 600 and missed the clock by 37 ps at placement. These two
# units are mapped without dc2 (tracker 626 ps and Farrow 600 ps in ABC's own
# timing, for 1.5% and 1.8% more of their area); the others keep the
# default script, since theirs would cost more area for timing that they
# already meet.
set period $::env(SYNTH_PERIOD_PS)
set script "+strash;&get,-n;&fraig,-x;&put;scorr;strash;&get,-n;&dch,-f;&nf,-D,$period;&put;buffer;upsize,-D,$period;dnsize,-D,$period;stime,-p"
abc -D $period {*}$abc_liberty {*}$dont_use -constr $constraint -script $script {tracker$*} {farrow$*}
abc -D $period {*}$abc_liberty {*}$dont_use -constr $constraint
opt_clean -purge

# Cells per unit, before the units are folded into the top
tee -q -o $reports/synth_units.txt stat -top $top {*}$abc_liberty

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
tee -q -o $reports/synth_check.txt check -assert -mapped
tee -q -o $reports/synth_stat.txt stat {*}$abc_liberty
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
