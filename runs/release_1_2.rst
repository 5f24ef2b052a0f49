==============================
Release 1.2: signoff --release
==============================

Release 1.2 is commit 9115bab, whose message begins "Release 1.2 flow:".
It keeps the RTL and the constraints of release 1.1 and changes the core
clock's trunk and the repair stages around it (``runs/clock_trunk_corridor.rst``):

- the clock stage runs the feed from the pin to the middle of the strip at
  the pin's height, off the trunk's left branch;
- global routing routes the trunk and tap nets first, closes M6 along them
  to the other nets, balances the taps by threshold swaps on the trunk's
  global routes, reads the constraints again before its timing repair and
  repairs slew once more after it;
- the routed ECO reads the constraints again after the parasitics and keeps
  6.5 ps of setup margin.

Both repairs read the constraints again once their parasitics stand, so
that the port budgets' reference register is the one sign-off picks. The
release also carries the views work that followed 1.1: timing models timed
at every load point, the read-back's comparison of the models' clock tree
paths with the block's arrivals, and the routing trial's M8 and M9 supply
grid, which every supply pin must join.

A clean clone of 9115bab in an empty folder ran ``make signoff
SIGNOFF_ARGS=--release`` at the pinned 8 threads. Every stage was built in
the empty folder, and the run took 10,307 s (04:40 to 07:32), beside
another release-style run of 6c44178 (below) and proof jobs on two cores.

The sign-off command's last line::

    SIGNOFF PASS pebble_ulfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left unrun, and the ``record`` check found the run's main figures within 2%
of ``runs/signoff.csv``. Every own check passed, and so did the views
read-back::

    route: 554 of 554 nets routed, 80986 um, 0 violations, 310 s at 4 threads
    route: 4 of 4 supply pins on the top's grid, 136 joins to 68 M8 straps
    views_check: 1008 s
    views_check: PASS

==================================  ================  ================
figure                              release 1.1       release 1.2
==================================  ================  ================
setup slack, SS                     +5.90 ps          +6.53 ps
hold slack, FF                      +3.59 ps          +5.02 ps
``core_clk`` insertion and skew,    342.0, 57.3 ps    325.1, 52.8 ps
SS, without derates
the same at TT                      272.1, 40.2 ps    258.8, 40.4 ps
the same at FF                      239.1, 35.9 ps    224.4, 34.3 ps
clock slew, TT                      35.5 ps           33.0 ps
lane insertion, SS, at most         140.7 ps          140.7 ps
worst lane offset, SS               -22.7 ps          -24.3 ps
synchronizer MTBF                   3.4e6 years       3.4e6 years
power, TT workload                  87.96 mW          87.92 mW
IR drop, VSS                        1.33%             1.33%
wire length                         782,917 um        779,347 um
cells without buffers and ties      98,738            98,738
==================================  ================  ================

The core clock
--------------

.. image:: trunk_release_1_2.png

The routed trunk and tap nets (M6 red, M7 blue) of release 1.1 (top) and
of this run (bottom), drawn by ``scripts/trunk_image.py`` from each run's
``6_final.def``. The feed from the pin now runs below the trunk on the left,
and every branch is straight. The whole clock tree of this run is
``clock_tree_release_1_2.png`` (``make image-clock``), and the routed block
``route_release_1_2.png`` (``make image-routed``).

Global routing: no overflow, 1,245 um for the trunk and tap nets and
978,226 um for the rest. The tap balance made 12 swaps (``5_1_taps.txt``:
12.6 and 8.9 ps before, 3.7 and 3.8 ps after on the estimate, at SS and
FF). Detailed routing: 779,346 um and 1,136,898 vias, no violation.

``make clock-segments`` on the released database, without derates:

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     188.0      188.0        139.6      139.6
tap           25      26.9       26.9         16.2       16.2
gate 1        30      26.7       19.2         15.1       11.1
gate 2        30      30.2       18.8         14.4       10.7
leaf          25      34.1       16.8         19.1       9.8
wire below    20      19.1       2.5          20.0       2.7
total         275     325.1      272.3        224.4      190.0
============  ======  =========  ===========  =========  ===========

The latest pin at SS and FF is ``u_tracker.u_cordic.g_stage[5].x_part[5]``
and the earliest ``u_farrow.wake`` at both. Two segments of the latest
path are more than 5 ps over their budget at SS. The trunk, 43 ps over,
is the extraction's resistance: 11.9 ohm/um on the triple-width M6, where
the budget assumed 4.0, on a trunk that is now straight. The leaf,
9.1 ps over, is ``core_clk_leaf_219``, a ``BUFx4f`` at 10.3 fF and 40 ps of
input slew behind ``core_clk_pad_61``, which drives 84 um of wire
(16.1 fF). The second gate level of ``core_clk_pad_12``, 15 ps over in the
trials, is no longer on the latest path.

The taps at the ECO (``5_3_eco_trunk.txt``, early arrivals with the early
derate)::

    fast: latest 143.65 ps, earliest 140.09 ps, spread 3.56 ps
    slow: latest 195.07 ps, earliest 190.53 ps, spread 4.54 ps
    After the balance, 5 swaps
    fast: latest 144.19 ps, earliest 140.09 ps, spread 4.10 ps
    slow: latest 195.72 ps, earliest 190.53 ps, spread 5.19 ps

So the taps came to the ECO within 5 ps at both corners. The ECO's balance
still moved five taps, the four of bin 2 and ``core_clk_tap_7_0``, to LVT,
and made the spread worse. It slows any branch with at least 1 ps of room
below the latest tap and keeps the swap while no tap passes the latest by
more than 0.5 ps, but it reads the latest again after every swap, so the
latest crept up by 0.65 ps at SS over the five swaps. The earliest tap,
``core_clk_tap_3_0``, stayed in SLVT: its swap made the worst hold worse
while hold was still under its margin. Measuring the room against the
latest of the pass's start would stop that creep; it is not in this
release.

Routed length of the trunk and tap nets against the spanning tree of their
pins (``clock_segments_slow.txt``) and global-route length
(``5_1_trunk.txt``):

=========================  ========  ===========  ========
net                        plan um   global um    routed um
=========================  ========  ===========  ========
``core_clk_trunk_1_net``      125.5        128.2     126.1
``core_clk_trunk_2_net``      128.5        130.0     128.3
``core_clk_trunk_3_net``      128.0        128.8     127.7
``core_clk_trunk_4_net``       64.2         64.4      65.6
``core_clk_trunk_5_net``       34.3         35.3      34.3
``core_clk_trunk_6_net``       32.1         33.6      31.7
``core_clk_trunk_7_net``       63.4         64.4      64.0
``core_clk_trunk_8_net``       34.5         38.2      34.0
``core_clk_trunk_9_net``       31.1         31.4      31.0
``core_clk_trunk_10_net``     126.6        126.5     127.5
``core_clk_trunk_11_net``      64.2         65.5      63.9
``core_clk_trunk_12_net``      33.3         35.3      34.1
``core_clk_trunk_13_net``      31.1         31.4      30.9
``core_clk_trunk_14_net``      62.8         63.3      63.1
``core_clk_trunk_15_net``      32.7         32.5      32.8
``core_clk_trunk_16_net``      31.1         31.9      31.2
``core_clk_tap_0_0_net``        5.2          9.1       4.0
``core_clk_tap_1_0_net``       10.8         17.1       9.1
``core_clk_tap_1_1_net``        9.0         14.2       9.0
``core_clk_tap_1_2_net``       10.3         17.1       9.0
``core_clk_tap_1_3_net``       10.3         18.2       9.6
``core_clk_tap_2_0_net``       11.8         18.8      11.0
``core_clk_tap_2_1_net``       15.1         22.2      13.1
``core_clk_tap_2_2_net``       13.6         18.2      11.8
``core_clk_tap_2_3_net``       12.9         18.2      12.2
``core_clk_tap_3_0_net``        5.3          8.6       4.8
``core_clk_tap_4_0_net``        5.6          8.6       4.2
``core_clk_tap_4_1_net``        5.9          8.0       4.2
``core_clk_tap_5_0_net``        3.1         11.4       3.1
``core_clk_tap_6_0_net``        4.6          6.8       4.0
``core_clk_tap_6_1_net``        3.7          5.7       3.4
``core_clk_tap_7_0_net``        1.4          2.3       0.8
=========================  ========  ===========  ========

After detailed routing every trunk net is within 2% of its plan and no tap
net is longer than its plan; the tap nets come out shorter because the
router joins the pins' shapes, and the plan their centres. The global-route
figures are guide lengths, which count whole routing cells: the tap nets,
1 to 15 um long, read 2 to 4 times their plan there, and
``core_clk_trunk_8_net`` and ``core_clk_trunk_12_net`` read 11% and 6% over.
By the global-route measure those nets are therefore outside 5%.

Timing
------

Before the ECO, setup read -26.9 ps at SS and hold -1.4 ps at FF. The ECO
reached +6.5 ps of setup and +5.0 ps of hold in its own session with 285
swaps, and sign-off read +6.53 and +5.02 ps: with the constraints read after
the parasitics, the ECO's session and sign-off now agree to within 0.03 ps.
No pin is over its slew limit.

``runs/signoff.csv`` was then written from this run's build folder by
``signoff run signoff/pebble_ulfe.toml --record`` (SIGNOFF PASS, 28
passed, the record check not applicable in a recording run), with the
same figures as the release run.

Views read-back
---------------

The trial routed all 554 signal pins of two copies of the abstract with no
violation and joined the four supply pins of both copies to the test top's
M8 and M9 grid. The models of both modes were compared with the block's
own timing on every port at SS, TT and FF, at the constraints' 4 fF and at
20 fF, and their clock tree paths with the block's arrivals; no figure was
optimistic. The figures are in ``build/flow/views_check/`` of the run.

The run of 6c44178
------------------

A release-style run of 6c44178, whose flow differs only in the tap
balance's allowance (0.3 ps) and the ECO's setup margin (5 ps), ran from
03:41 to 06:23 (9,706 s) and also gave SIGNOFF PASS with ``--release``,
with every own check and the read-back passing. Its placement came out
differently from every other run of the same synthesis netlist on this
machine: its ``3_place.odb`` begins 38c54bbb, as the other machine's build
of 6b1cb11 did, where release 1.1, the CI clone of cec1ad4 and this
release's run have af05613b. Its taps came to the ECO 6.36 ps apart at SS
and 4.25 ps at FF, and it read 330.3 ps of insertion with 57.5 ps of skew
at SS, setup +5.34 ps and hold +5.10 ps. It is not the release. (Found
after the release: its placement file holds the same design as the
release run's, and the release's flow gives the release's global route
from its clock tree, so its other layout comes from its 0.3 ps allowance;
see runs/repeatability.rst.)

Open in the release
-------------------

- The ECO's trunk balance can widen the taps' spread, as above.
- The trunk's resistance keeps it 43 ps over its budget; the specification's
  budget was drawn at a third of the extracted resistance. Corrected after
  the release: the 145 ps came from repeater chains at 5.9 ohm/um, half the
  extracted figure. The specification now draws the trunk's share at
  11.9 ohm/um (190 ps, 320 ps in all), and this run's 188.0 ps is within
  it.
- Placement does not repeat from run to run on this machine (two outcomes
  so far), and the taps' spread before the ECO moved with it from 4.5 to
  6.4 ps at SS. Corrected after the release: the two placement files hold
  the same design, and the run of 6c44178 came out apart through its own
  tap balance allowance of 0.3 ps (runs/repeatability.rst, section Two
  placement files on this machine).

Not applicable, as the command reports: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no planted fault is listed).
