Scan chain order
================

Pebble-ULFE has 14,679 scan flip-flops in 13 chains. The chains are stitched
by location after placement (0 to 7 on ``core_clk`` in eight slices from west
to east, 8 to 11 on the lane clocks, 12 on ``reg_clk``), and every scan port
sits on the east edge. The sign-off run at 56dddb4 missed two things that
came from this order: ``scan_out[0]`` missed its output budget by 238.4 ps at
SS in function, and hold read -8.9 ps at FF on 126 scan inputs in both
modes.

Chain ends
----------

The stitching started chain 0 at the west end of the strip, so both of its
port paths crossed the die. It now starts every chain on the flip-flop of
its clock nearest its ``scan_in`` and ends it on the one nearest its
``scan_out`` (never a synchronizer's first stage). A core chain on a west
slice reaches its slice and comes back through two long shift paths between
flip-flops, which only need the shift period. A lane chain starts on its
falling-edge flip-flop nearest the pin. The lane and register flip-flops all
lie 360 to 500 um west of the pins, so their port paths stay long, within
budgets of 1017 ps and 5 ns. The floorplan check now fails a chain whose
first or last flip-flop lies more than 20 um further from its port than the
nearest candidate. On the stitched database of the trunk pass it reported
19 such ends, for example::

    chain 0 meets scan_out[0] 525.9 um away, and the nearest core_clk flop lies 3.2 um away

The port paths, timed in function at SS on the placed and stitched database
with ideal clocks (``constraints/func.sdc``, placement parasitics):

=================  ===================  =================
worst slack (ps)   trunk pass stitching  new stitching
=================  ===================  =================
``scan_out[0]``    -115.9               292.6
``scan_out[1]``    -36.2                296.4
``scan_out[2]``    -33.0                297.1
``scan_in[0]``     -20.0                382.2
``scan_out[7]``    124.7                253.8
=================  ===================  =================

In chains 0 to 5, the two long shift paths had at least 352 ps of setup
slack at the flow's 888.9 ps and at least 144 ps of hold slack.

Cause of the hold buffers
-------------------------

On the clock-tree database of the trunk pass (df6bb44), hold repair put
8,108 buffers into the design, and 6,745 of them sit on shift paths. We
traced every scan input back to its launching flip-flop
(``scripts/shift_hold.tcl``), and sorted the paths by the clock leaf (the
cell driving the clock pin) and the gate group (the nearest clock gate or
group buffer above it) of the two flip-flops:

=========================  =======  ============  ============
shift paths                paths    with buffers  hold buffers
=========================  =======  ============  ============
within a leaf              2,107    0             0
across leaves of a group   4,127    204           214
across gate groups         8,432    4,808         6,530
from a scan input          13       1             1
=========================  =======  ============  ============

The 13,104 core flip-flops hang on 394 gate groups and, with the other
clocks, 1,803 leaves. Groups of one bin share the same area, so a chain in
the order of location changes group on 57% of its steps. Since the groups
are balanced only to within one delay buffer (25 ps), the capture clock is
often later than the launch clock by more than the path, and a shift path
has nothing but a short wire from ``QN`` to ``SI``. The worst hold path of the
trunk pass is one of these, with the capture clock 45 ps later::

     270.8  270.8   clock network delay (propagated)
       3.8  322.6 v u_tracker.u_correlator.accumulator_re[6][23]/SI (SDFHx1_ASAP7_75t_L)
     316.2  316.2   clock network delay (propagated)
             3.5   slack (MET)

Reorder on the clock tree
-------------------------

``flow/scan_reorder.tcl`` runs in the clock stage, after the trees and the
balancing and before the repair of clock nets. Every chain keeps its
flip-flops and its two ends. In between, the flip-flops go leaf by leaf,
from the latest clock arrival (at FF) to the earliest, and within a leaf
from each flip-flop to its nearest neighbour. A shift path then stays on
its leaf or launches from a later leaf than the one it captures on. The lane
chains keep their falling-edge flip-flops first, and a synchronizer's first
stage shifts into its own second stage beside it. The script moves every
scan input whose predecessor changed, removes the buffers left driving
nothing, rewrites ``scan_chains.txt`` and runs ``repair_design`` for the
longer scan nets. It writes ``reports/4_cts_scan_order.txt``; on run B
below::

    chain   flops     leaf crossings    group crossings     to later clock        length (um)
    0        1638     1377 ->    215     1060 ->    135      477 ->      3    34159 ->   9974
    all     14679    12559 ->   1970     8449 ->   1146     3887 ->     27   206279 ->  81043

Results
-------

Both runs below start from the placed database of the trunk pass, stitched
with the new chain ends (49d79d4), and run the clock stage at 2 threads. Run
A runs ``flow/cts.tcl`` of 49d79d4, without the reorder, and run B that of
dfb9dc0, with it. Setup is at SS and hold at FF, from ``report_figures``; the buffer
counts are from ``scripts/shift_hold.tcl``.

==============================  ===============  ===============  ===============
clock stage                     trunk pass       run A            run B
==============================  ===============  ===============  ===============
chain order                     location         location         clock leaves
hold buffers                    8,108            8,166            2,301
hold buffers on shift paths     6,745            6,803            547
shift paths within a leaf       2,107            2,107            12,696
across leaves of a group        4,127            4,110            824
across gate groups              8,432            8,449            1,146
buffers behind a scan input     1                43               43
hold endpoints before repair    not recorded     5,809            1,289
core_clk hold WNS (ps)          3.5              3.5              4.7
core_clk setup WNS (ps)         -29.6            -30.8            -32.7
core_clk setup TNS (ps)         -1,691.3         -3,007.9         -1,565.6
``repair_timing`` (s)           not comparable   1,192            575
==============================  ===============  ===============  ===============

The worst hold path of run B is a functional one
(``u_axis_out.m_axis_tdata[31]/D``, 4.7 ps). Of the 547 buffers left on
shift paths, 499 lie on the 1,146 crossings between gate groups, though only
27 steps go to a later clock at placement parasitics. The hold check takes
the launch clock early (0.95) and the capture clock late (1.05) below the
point where the branches part, so a crossing between groups of equal
arrival still needs a buffer or two. The short port paths of the new chain
ends took 43 buffers, against 1 when the chains began and ended far away.
The floorplan check passes on the database of run B, and the chain file
matches the netlist flop by flop, traced from every ``scan_out``.

Run C repeats run B with the stitching and the reorder of 8b4dc58, on the
same placed database with the net behind every synchronizer's first stage
marked do-not-touch, as the placement of main now does. Since run B, a first
stage shifts into its own second stage where both are in one leaf, the
predecessors are traced in the netlist, and a scan input is moved onto a
marked net with the mark lifted for the move (odb refuses it otherwise,
ODB-0372). It gave the same
figures within two buffers: 2,299 hold buffers (1,288 endpoints), 545 on shift paths, hold
WNS 4.7 ps and setup -32.7 ps (TNS -1,565.6 ps). The marks were kept on all
58 nets. In 37 of the 58 synchronizers the first stage shifts into its own
second stage. In the others the two stages lie on different leaves or
chains of this placement, which did not yet place them side by side. The
floorplan check passes on run C's database and the chain file matches its
netlist.

Open points
-----------

All three runs used the clock wire model of that time (M5). Main now
estimates wires with a model fitted to the routes, which the reorder has not
been run with. The sign-off figures (``scan_out[0]`` and the -8.9 ps on scan
inputs) come after routing and were not measured. The scan shift simulation
could not compile the clock-stage netlist, whose clock buffers and nets
share names, so it was not run. Crossings between gate groups still carry
497 hold buffers, and ordering the groups so that fewer of them are crossed
was not tried.
