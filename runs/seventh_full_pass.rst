===============================================
Seventh full pass: SIGNOFF PASS, clean checkout
===============================================

This pass ran the whole flow, from synthesis to the views, in an empty build
folder of a clean clone: ``make signoff SIGNOFF_ARGS=--record`` took 8,704 s
from the first stage to the last check. The clone was made at 236de8c and
updated to 356ee40 while placement ran; the two commits differ only in
``flow/eco.tcl`` (the launch-clock pass's choice of flop), whose stage had
not started, so every stage ran from the files of 356ee40. Synthesis,
floorplan, power grid and placement came out identical to the sixth pass's
(``cmp`` on ``1_synth.v``, ``2_2_pdn.odb`` and ``3_place.odb``).

Verdict::

    SIGNOFF PASS pebble_ulfe: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every own check passed as well: the clock report at SS and FF, the lane
offsets at SS and FF, the MTBF, the cell mix, the scan shift and four-state
simulations, and ``make views-check`` (298 s). ``runs/signoff.csv`` holds
this run's figures.

What changed since the sixth pass
=================================

* ``flow/eco.tcl``: a trunk balance on the routed parasitics, ahead of the
  setup and hold swaps, and a launch-clock pass after them (both below).
* ``flow/scan_stitch.tcl`` writes ``scan_chains_stitched.txt`` and
  ``flow/scan_reorder.tcl`` reads it, so a rerun of the clock stage starts
  from the scan stage's order. The reorder report's first columns are now
  the stitched chains' figures (11,923 leaf crossings, 3,709 shift paths to a
  later clock), no longer those of the previous reorder.
* ``signoff/pending``: the two hold rows went before the run.

Cause of the sixth pass's hold miss
===================================

The sixth record put the two taps 37 ps apart. That figure set the
launching tap's early arrival (142.1 ps) against the capturing tap's late
arrival (179.1 ps), so it holds both OCV derates. Read on the sixth pass's
routed database with the flow's extraction (``report_arrival`` at each tap,
the same figures as sign-off's to 0.1 ps), the early arrivals at FF were::

    bins 0 to 3   tap_0_0 142.0   tap_1_* 147.2-147.4   tap_2_* 146.3-146.8   tap_3_0 142.1 ps
    bins 4 to 7   tap_4_* 155.5   tap_5_0 156.1   tap_6_* 154.7-155.0   tap_7_0 151.8 ps
    trunk inputs  trunk_7 (left, second level) 108.9 ps, trunk_11 (right) 119.6 ps

so the right half of the tree was about 11 ps late from its first branch
on, and bin 3's tap 13.5 ps ahead of bin 4's. The H-tree is symmetric as
placed: ``core_clk_trunk_3_net`` and ``core_clk_trunk_10_net`` both run
126.5 um from x = 254.7 um, west and east. The global route guide of the
second one does not::

    M6 254.79 48.45 277.02 49.02
    M7 276.45 33.06 277.02 49.02
    M6 276.45 33.06 352.83 33.63
    M7 352.26 33.06 352.83 46.17
    M6 352.26 45.60 381.33 46.17

and the detailed router then ran 20 um of it on M4 at minimum width
(x = 354 to 374 um), with via stacks at each end. Its resistance in the
SPEF is 2,562 ohm against 1,776 ohm for its twin. M6 over the right half
of the strip is full: between x = 300 and 330 um and y = 44 and 53 um the
routed database has about a hundred signal nets on M6, most of them read
data of the user buffer's banks 2 and 3, whose macros sit just north of
the strip; over the macros M6 carries the macro grid's straps. The left
half's banks 0 and 1 are smaller and further west, and its trunk nets
routed straight.

The routed repair therefore balances the trunk on the extracted parasitics.
The trunk and tap buffers are visited from the top of the tree down; each
early branch's buffer moves one threshold flavour slower (SLVT to LVT, then
RVT) if no tap below it then passes the latest tap of the tree at SS or FF,
and if the worst hold at FF and the worst setup at SS keep their margins
(5 ps each) or get no worse. Tried on a copy of the sixth pass's routed
database, it made 6 swaps and took the tap spread from 14.1 to 8.8 ps at FF
and from 16.0 to 3.1 ps at SS; hold at FF after the data swaps went from
-3.8 to +1.6 ps. A flavour swap adds more delay at SS than at FF, so the
balance stops at SS first and leaves more spread at FF.

After the data swaps, shift paths can still be short where the launching
flop is RVT already and no cell lies between the two flops. A last pass
slows the leaf (or pad) buffer that clocks such a path's launching flop by
one flavour, under the same conditions plus a gain at the path's endpoint.
Its first form took the buffer of the capturing flop, because a path lists
its pins from the endpoint back; the copy of the sixth pass showed every
move making hold worse (for example +1.6 to -1.4 ps), and the fix took hold
there from +1.6 to +3.4 ps.

Stages
======

=====================================  ================  ================
figure                                 sixth pass        this pass
=====================================  ================  ================
clock stage setup WNS / TNS at SS      -47.9 / -5,461    -50.7 / -3,696
hold buffers at the clock stage        862               872
global route setup WNS / TNS           -12.2 / -507      -15.8 / -765
hold buffers at global route           369               513
detailed routing, violations           0                 0
detailed routing time, peak            2,364 s, 21.1 GB  1,820 s, 20.5 GB
routed setup / hold (flow extraction)  -46.5 / -13.2 ps  -15.3 / -7.8 ps
after the trunk balance                --                -9.4 / -4.5 ps
after the ECO                          +5.6 / -3.8 ps    +5.0 / +5.3 ps
ECO swaps                              679               223
=====================================  ================  ================

The guide of ``core_clk_trunk_10_net`` detoured again in this pass, further
south (to y = 25.7 um, between x = 277 and 370 um). The taps before and
after the balance (``5_3_eco_trunk.txt``, early arrivals)::

    before  FF latest 160.14, earliest 142.58, spread 17.56 ps
            SS latest 209.62, earliest 189.64, spread 19.98 ps
    after   FF latest 159.88, earliest 150.01, spread  9.87 ps
            SS latest 209.73, earliest 204.18, spread  5.55 ps

Of the 223 swaps, 20 are the trunk balance's (18 SLVT to LVT, 2 LVT to
RVT), 3 the launch-clock pass's (leaf buffers ``core_clk_leaf_1005``,
``_445`` and ``_1002``, SLVT to LVT), and the rest the setup and hold swaps
of data cells. No slew swap was needed.

Sign-off figures
================

=============================================  ============================
item                                           this pass
=============================================  ============================
setup, func, SS                                +5.00 ps
hold, func and shift, FF                       +4.46 ps (m_axis_tready to
                                               u_axis_out.beat_credit)
hold, func and shift, SS                       +22.98 ps
clock slew at TT                               35.9 ps at most
port skew, core_clk, SS                        17.7 ps (limit 44.4 ps)
IR drop, VDD and VSS                           0.90%, 1.33%
power, workload at TT                          87.96 mW (macros 67.08 mW)
RTL against netlist                            14,887 registers; 21 of 45,824
                                               compare points rest on random
                                               cycles
cells, buffers and ties aside                  98,738 (111,597 with them)
DRC                                            pass, the deck on 104 of 520
                                               windows
=============================================  ============================

The macros' 67.08 mW is the Liberty power of the 22 macros in the power
run (35.68 mW) and the 31.4 mW that the requirements give them.

Project's own checks
====================

::

    core_clk (SS): insertion 346.2 ps, earliest 286.7 ps, skew 59.5 ps
    core_clk (FF): insertion 238.7 ps, skew 35.5 ps
    58 synchronized bits, total failure rate 9.52e-15 per second, MTBF 3.33e+06 years

=====  ==============  ==============  ============  =============
lane   insertion, SS   capture, SS     skew, SS      worst offset
=====  ==============  ==============  ============  =============
0      120.3 ps        40.4 ps         1.8 ps        -19.5 ps
1      128.2 ps        40.7 ps         1.2 ps        -20.4 ps
2      118.7 ps        39.7 ps         2.4 ps        -18.1 ps
3      139.7 ps        58.8 ps         0.8 ps        -22.7 ps
=====  ==============  ==============  ============  =============

At FF the lanes' insertion is at most 87.6 ps and the worst offset -16.0 ps.
The cell mix is 65.5% RVT, 22.1% LVT and 12.5% SLVT, at 54.7% utilization
without fill.

The core clock's insertion at SS rose from 335.0 to 346.2 ps against its
limit of 350 ps: the balance holds every tap at or below the latest one,
but the latest tap itself came 4 ps later than in the sixth pass (the
longer detour), and the leaves below it are the same. That leaves 3.8 ps.

The read-back of the views (``make views-check``) gives the models up to
34.3 ps less setup slack than the block's own derated timing at SS
(``m_axis_tready``), and within 9.9 ps of it without derates on setup, hold
and late outputs.

Pictures
========

``runs/route_seventh_pass.png`` is the routed block (``make image-routed``)
and ``runs/clock_tree_seventh_pass.png`` the core clock tree of the final
database (``make image-clock``, added after the release with
``flow/clock_image.tcl`` and ``flow/clock_image.py``): a line from each clock
driver to each of its loads, red for the trunk, orange for the taps' inputs,
blue for the gate and pad levels, green for the leaves' inputs and grey from
the leaves to the 13,124 registers and macro clock pins, over the core
outline and the 22 macros. The walk from ``core_clk`` met 16 trunk buffers,
16 taps, 418 gates and pads and 1,080 leaves.

Noticed
=======

* The trunk's right branch detours in global routing in both passes that
  were read, because M6 over the right half of the strip is full. The ECO's
  balance makes up for it, but a tap spread of up to 10 ps at FF remains,
  and the insertion at SS is 3.8 ps under its limit. Keeping a track corridor
  for the trunk (a pre-route, or keeping read data of the user buffer's banks
  2 and 3 off M6 under the strip) would remove the cause; it was not tried.
* The rtl check now leaves 21 compare points to random cycles (16 in the
  sixth pass), all in ``u_farrow.first_sum1``.

Not checked here
================

The balance and launch-clock passes were tried on one copy of the sixth
pass's routed database and then ran once in this pass; they have no test
of their own beyond those runs.
