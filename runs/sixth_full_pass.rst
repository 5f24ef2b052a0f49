=================================================
Sixth full pass: one miss left, hold across bins
=================================================

The pass took the two fixes of the fifth pass's misses: leaves limited to
24 um of spread (width plus height), split at their widest gap, and 23 ps of
hold uncertainty at global routing for the 283 registers behind the core
clock's scan and stream inputs. The clock stage, global and detailed routing,
extraction, ECO and finish ran from the main checkout at 9c86796 in a
separate build folder, because the build folder was still serving the fifth
pass's sign-off run. Their results were then moved into the build folder,
and the content stamps of those stages were written there by ``make`` from a
clean clone of 9c86796, so the clean clone took them as built. That clone
then ran ``make signoff SIGNOFF_ARGS=--record``, which rebuilt the GDS and
the views and ran the sign-off command and the project's own checks.

Synthesis, floorplan, placement and scan stitching are those of the third
pass. The clock stage of this pass read the scan chains from the file that
the previous clock stage had reordered, not from the scan stage's own file
(see Noticed), so a build from an empty folder may order a few chains
differently.

Verdict::

    SIGNOFF FAIL pebble_ulfe (not signed off): 27 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, clocks among them (clock slew at most 33.3 ps at
TT, port skew 10.2 ps), and so did drc, lvs, routing, rtl, equiv, gatesim,
power and ir. ``runs/signoff.csv`` holds this run's figures.

Stages
======

=====================================  ================  ================
figure                                 fifth pass        this pass
=====================================  ================  ================
leaves (clones of gates)               958 (171)         1,080 (176)
clock stage setup WNS / TNS at SS      -24.8 / -3,161    -47.9 / -5,461
hold buffers at the clock stage        833               862
global route setup WNS / TNS           -18.0 / -1,071    -12.2 / -507
hold buffers at global route           345               369
detailed routing, violations           0                 0
detailed routing time, peak            1,713 s, 20.4 GB  2,364 s, 21.1 GB
routed setup / hold (flow extraction)  -16.7 / -5.7 ps   -46.5 / -13.2 ps
after the ECO                          +5.1 / -5.5 ps    +5.6 / -3.8 ps
ECO swaps                              395               679
=====================================  ================  ================

The largest placement estimate of a leaf's slew at SS fell from 79.8 to
46.9 ps, and sign-off's clock slew check passed at TT.

Hold
====

The chain heads and the stream's ready registers met hold. Four scan shift
paths missed by up to 3.78 ps at FF, in both modes, the worst from
``u_axis_out.entry[0].slice[2].stored[0]`` to
``u_axis_out.entry[1].slice[3].stored[35]``. The launching flop sits on the
tap of bin 3 and the capturing flop on the tap of bin 4, and the two taps
are 37 ps apart at FF on the routed database, although the H-tree gives them
the same stages and wire lengths::

    left  branch: trunk_3 37.1, trunk_7 32.1, trunk_9 17.7 ps -> tap_3_0 at 142.1 ps
    right branch: trunk_10 42.3, trunk_11 49.4, trunk_12 22.0 ps -> tap_4_1 at 179.1 ps

The flow's global route estimate had these paths at its 5 ps margin, and
the routed trunk moved them by 9 ps. The launching flop is RVT already and
the path has no cell between the two flops, so the ECO's swaps had no move
left. The routed trunk, not the tree's structure, sets the difference: its
right branch routes slower than its left. We have not yet found why.

(Added with the seventh full pass.) The 37 ps above set the launching tap's
early arrival against the capturing tap's late one, so it holds both OCV
derates; without them the taps were 13.5 ps apart. The cause is a detour of
``core_clk_trunk_10_net`` in global routing, where M6 is full; the record
of the seventh full pass gives the evidence and the fix.

Sign-off figures
================

=============================================  ============================
item                                           this pass
=============================================  ============================
setup, func, SS                                +5.6 ps
hold, func and shift, FF                       -3.78 ps at 4 endpoints
clock slew at TT                               33.3 ps at most
IR drop, VDD and VSS                           0.94%, 1.33%
power, workload at TT                          88.02 mW (macros 67.09 mW)
RTL against netlist                            14,887 registers; 16 of 45,824
                                               compare points rest on random
                                               cycles
cells, buffers and ties aside                  98,738 (111,561 with them)
=============================================  ============================

Project's own checks
====================

::

    core_clk (SS): insertion 335.0 ps, earliest 275.2 ps, skew 59.8 ps
    core_clk (FF): insertion 238.4 ps, earliest 195.4 ps, skew 43.0 ps
    58 synchronized bits, total failure rate 9.9e-15 per second, MTBF 3.2e+06 years

=====  ==============  ==============  ============  =============
lane   insertion, SS   capture, SS     skew, SS      worst offset
=====  ==============  ==============  ============  =============
0      120.5 ps        40.3 ps         1.8 ps        -19.4 ps
1      127.9 ps        40.7 ps         1.2 ps        -20.3 ps
2      118.3 ps        39.5 ps         2.2 ps        -17.9 ps
3      141.6 ps        60.8 ps         0.8 ps        -24.4 ps
=====  ==============  ==============  ============  =============

The cell mix is 64.6% RVT, 22.3% LVT and 13.1% SLVT, at 54.7% utilization
without fill. The scan shift simulation and the four-state reset
simulation passed on the routed netlist, and ``make views-check`` passed
(356 s): the models are optimistic by up to 32.7 ps of setup at SS against
the block's own timing, and within 9.8 ps of it without derates on setup,
hold and late outputs. The clean clone's ``make signoff`` took 4,559 s from
the GDS to the end.

Noticed
=======

``flow/scan_reorder.tcl`` reads ``scan_chains.txt`` and writes its reordered
chains back to the same file. A clock stage run again in the same build
folder therefore starts from the chains that the last clock stage left, not
from the scan stage's. The chains and the flops stay the same, but the order
within a chain may differ from a build in an empty folder. The stages of
this pass and of the fourth and fifth passes were built that way.

Not checked here
================

The Liberty models, LEF and SDC were rebuilt by the clean clone and read
back by ``make views-check`` (below). The separate build folder's own views
were not used.
