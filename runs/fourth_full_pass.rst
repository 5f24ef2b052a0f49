====================================================
Fourth full pass: trunk rule on M6 and M7, ECO swaps
====================================================

The frozen RTL went through the flow again from the clock stage, with the
fixes that the sign-off run of the third pass asked for: the trunk's
non-default rule on M6 and M7 alone and none on the ``core_clk`` port net,
slew and load margins of a fifth at the global-route repair, 15 ps more hold
margin at the macro inputs, and the ECO stage by threshold swaps in the
chain (flow of 610a67d, 8 threads). Synthesis, floorplan, placement and scan
stitching were taken from the third pass by their content stamps. The
sign-off command then ran on the result in the main checkout (``signoff run``
without ``make``, at 6 jobs), which is no sign-off verdict of a clean
checkout but showed what the next pass had to fix.

Clock stage and global routing
==============================

=====================================  ================  ================
figure                                 third pass        this pass
=====================================  ================  ================
clock stage setup WNS / TNS at SS      -56.3 / -22,975   -57.6 / -15,238
clock stage hold WNS at FF             +10.0 ps          +10.0 ps
hold buffers at the clock stage        846               859
global route setup WNS / TNS           -35.8 / -1,317    -27.1 / -1,238
global route hold WNS                  +5.4 ps           +4.9 ps
hold buffers at global route           28                329
overflow                               0                 0
=====================================  ================  ================

The 329 hold buffers at global routing are those of the macro inputs, which
now get 15 ps more margin there. The repair of slew and load with a fifth in
hand found 66 slew violations and inserted 122 buffers in 64 nets.

Detailed routing
================

Detailed routing took 1,805 s and peaked at 20.3 GB, against 8,179 s and
42.3 GB in the third pass, and ended with no violation and no antenna
violation::

    [INFO DRT-0199]   Number of violations = 24137.
    [INFO DRT-0199]   Number of violations = 2558.
    [INFO DRT-0199]   Number of violations = 1406.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    step detailed_route: 1805.1 s

The only change that reaches the router is the trunk rule. The third pass
gave its 32 trunk nets triple width and double spacing on every layer, so
their via stacks from M1 to M6 were wide; now the rule names M6 and M7
alone. We have not run the router on the old rule again to isolate the
time, so the cause of the speed-up is not shown.

ECO stage
=========

::

    eco: setup -24.0 ps at SS, hold -1.6 ps at FF
    eco: setup pass 1, 120 endpoints under margin, 348 swaps, worst 5.0 ps
    eco: setup pass 2, 1 endpoints under margin, 12 swaps, worst 5.2 ps
    eco: hold pass 1, 34 endpoints under margin, 23 swaps, worst 1.1 ps
    eco: hold pass 2, 12 endpoints under margin, 1 swaps, worst 1.1 ps
    eco: hold pass 3, 11 endpoints under margin, 0 swaps, worst 1.1 ps
    eco: swaps 4 kinds: {R to L} 278 {L to SL} 82 {L to R} 22 {SL to L} 2

Sign-off read setup +5.2 ps at SS (``u_nco.out_user[1]`` to the correlator)
and hold +1.8 ps at FF, in both modes.

Sign-off run on this database
=============================

================  ======================================================================
check             result
================  ======================================================================
passed            lock, size, structure, design, bench, crossings, coverage, placement,
                  equiv, corners, grid, constrained, exceptions, sdc, macros, mutants
slack             every corner and mode met (setup +5.2 ps at SS, hold +1.8 ps at FF);
                  fails only on the pending rows that nothing fails under any more
parasitics,       met; fail only on their pending rows
power, gatesim
ir                VDD 0.93%, VSS 1.33% (at most 2.5%); fails only on its pending row
rtl               14,865 of 14,881 registers proved, 16 on 20,000 random cycles (run
                  on the global-route netlist of this pass, as a separate check)
lvs               gds/wires: 10 database wires missing from the GDS
drc               28,426 markers in 6 rules (V1.M2.EN.2 26,651, M3.S.6 1,577, M2.S.6 177)
routing           42,018 Min_Area on M2, 6,098 Corner_Spacing on M3 and more
clocks            slew at TT 79.986 ps against 60 ps on 23 pins (u_farrow.history leaves)
electrical        slew 0.3345 ns against 0.32 ns at one pin (place18038/A)
================  ======================================================================

Causes and fixes
================

**DRC and routing.** The router's database held 191,322 min-area patches
(``RECT`` in its DEF); the final database held none. The ECO stage extracted
the parasitics in the session that then saved the database, and the
extraction reorders the wires and drops those patches. A copy of the ECO's
output written as DEF had no patch left. The extraction now runs in a
session of its own (``flow/extract.tcl``) that never saves, and the ECO reads
its SPEF.

**LVS.** The router ends some wires with a stub whose last point has an
extension of 0 (``( 74670 * ) ( 74673 * 0 )``). KLayout's DEF reader draws
the path as one polyline and gives its end the stub's extension, so 6 nm of
the previous segment, which DEF extends by half a width, were missing at 10
places. The GDS is now streamed from a copy of the DEF in which such paths
are written segment by segment (``flow/def_segments.py``). Sign-off's lvs on
a GDS streamed that way passed 7 of 7.

**Clock slew.** Two leaves of 20 flops on a BUFx4f, spread over 24 um, read
94 and 95 ps at SS after routing (80 ps at TT); their placement estimate had
been 69 and 73 ps. The clock stage now sizes a leaf up while its sinks see
more than 50 ps at SS on the estimate, and the leaf balancing may not slow
a leaf past that.

**Electrical.** One long wire behind a BUFx2 reached 0.3345 ns. The ECO
stage now ends with a slew pass that moves the driver of such a pin one
flavour faster; on this database it repaired the pin with one swap.

Project's own checks
====================

The clock report, lane offsets and MTBF ran on the final database with the
view sessions' SPEF::

    core_clk (SS): insertion 349.1 ps, earliest 272.7 ps, skew 76.4 ps
    core_clk (FF): insertion 247.5 ps, earliest 195.8 ps, skew 51.7 ps
    58 synchronized bits, total failure rate 2.64e-14 per second, MTBF 1.2e+06 years

=====  ==============  ==============  ============  =============
lane   insertion, SS   capture, SS     skew, SS      worst offset
=====  ==============  ==============  ============  =============
0      149.4 ps        44.0 ps         0.8 ps        -23.1 ps
1      153.2 ps        45.6 ps         0.9 ps        -25.3 ps
2      146.4 ps        44.3 ps         2.2 ps        -22.9 ps
3      167.9 ps        66.3 ps         1.6 ps        -31.5 ps
=====  ==============  ==============  ============  =============

Lanes 1 and 3 miss their 150 ps at SS; FF meets every limit (95.5 ps at
most). The core clock meets 350 ps and 80 ps by 0.9 and 3.6 ps, so routing
took up most of the margin that the clock stage left (277 ps there in the
third pass). The lane trees were built by the tree builder from LVT buffers,
with the entry gates in RVT: the latest lane 3 pin sits behind
``u_lane3.g_entry[4].u_gate.u_icg`` (ICGx2, RVT, 29.5 ps) and five BUFx12f
levels. The clock stage now builds these trees in SLVT and swaps their gates
to SLVT.

Not run
=======

The scan shift simulation, the four-state simulation, the views read-back
and the cell mix did not run on this database, since the next pass was
started at once.
