# Power grid: M1 rails, M5 to M7 straps, a macro grid on M5, M8 and M9 mesh

source flow/lib.tcl

read_db $results/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid. The rails are doubled on M2 as in the kit's own grid, so that
# the M5 straps land on them with single cuts.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.8 -pitch $::env(PDN_TOP_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.8 -pitch $::env(PDN_TOP_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid, sized for the macros' 3 W/mm2. The drop solver hangs each
# macro's whole current on one node of one M4 pin, so the way up from there
# sets the drop: M5 straps every 1.152 um across the M4 pins, and M6 and M7
# straps every 2.16 um up to the M8 mesh. Each macro gets its own M7 straps,
# because the core's land on only some of them.
define_pdn_grid -name macros -macro -cells $macros -halo [lrepeat 4 $::env(MACRO_HALO)] \
  -orient {R0 MY MX R180}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch $::env(PDN_MACRO_STRAP_PITCH) -offset 0.4
add_pdn_stripe -grid macros -layer M6 -width 0.544 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.32 -pitch 2.16 -offset 1.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

save_stage 2_2_pdn
