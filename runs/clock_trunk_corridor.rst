Core clock trunk: where the insertion goes, and a corridor for the trunk
========================================================================

Release 1.1 read 342.0 ps of ``core_clk`` insertion at SS without derates,
against the requirement's 350 ps and the specification's budget of about
275 ps. ``scripts/clock_segments.tcl`` (``make clock-segments``) splits the
insertion of the latest and the earliest clock pin into the specification's
segments: the trunk up to the tap's input, the tap, the two gate levels, the
leaf, and the wire below the tap. It was run on the released database
(``6_final.odb`` and the SPEF of each corner of the release 1.1 run at
8121676).

Release 1.1, segment by segment
-------------------------------

All figures in ps, without derates. The budget is the specification's, at
SS.

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     197.4      206.5        159.2      148.1
tap           25      30.3       22.6         14.6       18.4
gate 1        30      29.8       18.7         15.2       11.7
gate 2        30      32.3       18.2         15.2       10.1
leaf          25      41.7       16.4         19.1       11.7
wire below    20      10.5       2.2          15.8       3.2
total         275     342.0      284.7        239.1      203.2
============  ======  =========  ===========  =========  ===========

The latest pin at SS is ``u_farrow.head[394]/CLK``, the earliest
``u_farrow.wake/CLK``; at FF they are
``u_tracker.u_correlator.previous_im[13][19]/CLK`` and
``u_pfb.coef[111]/CLK``.

Three segments are more than 5 ps over their budget.

The trunk, 52 to 62 ps over at SS. Its wire is three times as resistive as
planned. The specification timed the triple-width M6 at 4.0 ohm/um, but the
extraction rules, which sign-off uses too, hold one resistance per layer
whatever the drawn width: 11.9 ohm/um on M6. The straight first stage
(``core_clk_trunk_1_net``, 127 um) extracts at 1,709 ohm with its vias, and
its wire alone takes 15.6 ps at SS. The repeaters see 53 to 82 ps of input
slew on the latest path, against the 41 ps of the measured chains, and take
18 to 25 ps each. The router also detoured the trunk: the latest path ran
521 um of wire for 474 planned, and the earliest 584 um, through
``core_clk_trunk_10_net`` (171 um for 126) and ``core_clk_trunk_11_net``
(108 um for 64), where M6 over the right half of the strip is full of user
buffer read data. ``core_clk_trunk_7_net`` ran 113 um for 64. Those two
branches then reach their taps 20 ps apart at SS, and the routed repair
(ECO) slowed the early branches by threshold swaps to meet the late one, so
the latest path also carries the ECO's LVT ``core_clk_trunk_6``.

The tap, 5.3 ps over on the latest path at SS: ``core_clk_tap_1_3`` is the
ECO's LVT swap of the same trunk balance.

The leaf, 16.7 ps over on the latest path at SS: ``core_clk_leaf_1002``
drives 11.6 fF in LVT, where the ECO slowed it by one flavour to mend hold
on the shift path into ``u_farrow.history[0].ring[2][2]``.

Every other segment is within its budget, and at FF only the trunk of the
latest path is over (14.2 ps).

The routed lengths of the trunk and tap nets against the spanning tree of
their pins, from the same report:

=========================  ========  ========  =====
net                        plan um   routed    ratio
=========================  ========  ========  =====
``core_clk_trunk_2_net``   125.8     143.3     1.14
``core_clk_trunk_3_net``   128.3     149.0     1.16
``core_clk_trunk_7_net``   63.7      113.3     1.78
``core_clk_trunk_10_net``  126.4     171.5     1.36
``core_clk_trunk_11_net``  64.2      108.5     1.69
``core_clk_trunk_12_net``  33.2      35.6      1.07
=========================  ========  ========  =====

The other ten trunk nets are within 4% of their plan, and no tap net is
longer than its spanning tree.

The insertion above 330 ps is therefore the trunk's resistance first, then
its detours and the ECO's swaps that followed them. The repeater spacing is
not the limit: on the placement estimate with the extraction's resistance,
``BUFx16f`` and ``BUFx24`` repeaters in place of the ``BUFx12f`` made every
tap later (by 8 and 29 ps at SS), since their larger inputs load the
wire-dominated stage before them.

A corridor for the trunk
------------------------

.. image:: trunk_corridor.png

The routed trunk and tap nets (M6 red, M7 blue) of release 1.1 (top), of
trial A (middle) and of trial B (bottom), drawn by
``scripts/trunk_image.py`` from each run's routed DEF::

    klayout -zz -r scripts/trunk_image.py -rd defs="A.def B.def C.def" -rd png=runs/trunk_corridor.png

Global routing gained two settings, both off in the signed-off flow
(``flow/config.mk``). ``TRUNK_CORRIDOR = 1`` routes the 16 trunk and 16 tap
nets first and alone, writes their routed lengths to ``5_1_trunk.txt``,
gives every global-routing cell that their M6 guides pass a region
adjustment of ``CORRIDOR_ADJUSTMENT`` on M6, and routes the other nets with
the trunk hidden, so that the detailed router finds the trunk's own guides.
``TAP_BALANCE = 1`` then balances the taps before the other nets are
routed: on the trunk's global routes, with M6 and M7 at three times the
estimator's resistance (the estimator divides it by the triple width, the
extraction does not), the last trunk buffer of each early bin and then each
early tap goes to LVT and RVT while no tap below it passes the latest at SS
or FF. With both off the stage gave release 1.1's ``5_1_grt.odb`` byte for
byte (99d24662).

On the estimate with three times the resistance, release 1.1's own global
route put the taps 19.0 ps apart at SS and 17.3 at FF, against 20.2 and 17.7
in its extraction, so the estimate follows the extraction's spread within
about 1 ps there, though its arrivals are some 20 ps late.

Trial A, corridor and tap balance
---------------------------------

From release 1.1's clock-tree database (``4_cts.odb`` of the release run),
the stages from global routing to the ECO ran at 8 threads with
``TRUNK_CORRIDOR = 1``, ``CORRIDOR_ADJUSTMENT = 0.6`` and
``TAP_BALANCE = 1`` (and with the ECO reading its constraints again after
the parasitics, a change that was taken back afterwards).

``5_1_taps.txt``::

    before, slow: taps from 213.7 to 226.6 ps, spread 12.9 ps
    before, fast: taps from 157.2 to 166.4 ps, spread 9.2 ps
    after 10 swaps, slow: taps from 222.9 to 226.8 ps, spread 3.9 ps
    after 10 swaps, fast: taps from 161.6 to 166.3 ps, spread 4.7 ps

Global routing: 1,242 um for the trunk and 977,612 um for the rest, no
overflow. Detailed routing: 780,997 um and 1,132,609 vias (release 1.1:
782,917 and 1,132,653), no violation. Every trunk net came out within 3% of
its planned length (``core_clk_trunk_3_net`` 131.7 um for 128.3 is the
longest against its plan), where release 1.1 had detours of up to 78%.

But the taps were not balanced once extracted. The ECO's report
(``5_3_eco_trunk.txt``, early arrivals with the early derate) read them
7.48 ps apart at SS and 9.20 ps at FF before its own balance, and 4.60 and
8.25 ps after its four swaps. The right half of the trunk extracted about
4 ps faster against the left than the estimate had it: at the tap inputs
the estimate read bins 0 to 3 at 185.4 to 186.5 ps and bins 4 to 7 at 182.3
to 191.0 ps at SS, the extraction 174.9 to 176.2 and 168.4 to 175.6 ps.

Timing moved with the tree. Before the ECO, setup read -33.7 ps at SS and
hold -4.6 ps at FF (release 1.1: -10.6 and -8.2). The ECO reached +5.3 ps of
setup with 543 swaps but left hold at -2.6 ps, with 12 endpoints where no
swap helped. Timed as sign-off times it (FF alone, the parasitics read
before the constraints), the ECO's database misses hold by 2.19 ps at
``u_axis_out.m_axis_tvalid`` from ``m_axis_tready``, whose cells are all RVT
already; every other endpoint has at least 5.09 ps.

``make clock-segments`` on the ECO's database with the routed parasitics:

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     193.6      187.7        148.0      139.7
tap           25      23.6       26.8         16.3       16.1
gate 1        30      26.1       19.7         16.7       11.3
gate 2        30      45.2       18.3         18.8       10.5
leaf          25      31.3       16.3         17.3       9.6
wire below    20      11.3       2.3          12.6       2.5
total         275     331.0      271.3        229.6      189.7
============  ======  =========  ===========  =========  ===========

The insertion fell from 342.0 to 331.0 ps at SS and from 239.1 to 229.6 ps
at FF, and the skew rose from 57.3 to 59.7 ps at SS and from 35.9 to 39.9
ps at FF. The straight trunk alone is 188 to 194 ps at SS. The latest pin
at SS is now ``u_ubuf.gap_pending[2]/CLK``, below ``core_clk_pad_12``, the
``BUFx4f`` pad of the user buffers' second level in bin 3, which drives
160 um of wire and 29 fF at 89 ps of slew and takes 45.2 ps, 15 ps over
the gate level's budget.

Trial B, corridor alone
-----------------------

The same stages from the same database, with ``TRUNK_CORRIDOR = 1``,
``CORRIDOR_ADJUSTMENT = 0.6``, ``TAP_BALANCE = 0`` and the ECO as released.
Global routing: no overflow. Detailed routing: 778,189 um and 1,130,615
vias, no violation, every trunk net within 3% of its plan.

The taps were 13.31 ps apart at SS and 11.20 ps at FF before the ECO, and
9.89 and 9.98 ps after its eight swaps. Setup read -33.2 ps at the end of
global routing (release 1.1: -15.8) and -49.7 ps before the ECO (-10.6). The
trunk's detour had been giving useful skew to paths that run from the left
half into the right: with a straight trunk those paths lost it. The ECO
reached +5.7 ps of setup with 814 swaps and +0.4 ps of hold in its own
session. Timed as sign-off times it, hold at FF is +5.15 ps, and no
endpoint misses.

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     192.3      183.1        146.8      138.1
tap           25      25.1       22.4         16.3       14.5
gate 1        30      28.9       19.2         16.7       11.1
gate 2        30      37.0       18.9         18.9       10.7
leaf          25      31.6       16.8         17.4       9.8
wire below    20      13.6       2.5          14.0       2.7
total         275     328.5      262.8        230.1      187.0
============  ======  =========  ===========  =========  ===========

The insertion at SS is 328.5 ps, under 330, but the skew rose to 65.7 ps at
SS and 43.1 ps at FF (release 1.1: 57.3 and 35.9). The earliest pin,
``u_farrow.wake/CLK``, sits in the right half: in release 1.1 its branch
was the detoured, late one, which hid that its own leaf path is some 70 ps
shorter than the latest pin's. The second gate level of the latest pin
(``u_farrow.history[2].u_gate.u_icg_4``, 17.9 fF at 60 ps of slew) is
7 ps over its budget.

Trial C, a full corridor and the tap balance
--------------------------------------------

Trial A left up to 40% of M6 to other nets in the trunk's cells, so the
trunk's neighbours, and with them its coupling, could differ between the
halves. Trial C blocked those cells on M6 for every other net
(``CORRIDOR_ADJUSTMENT = 1.0``), with ``TAP_BALANCE = 1`` and the ECO as
released, at 6 threads. Global routing: 1,242 um for the trunk and
978,354 um for the rest, no overflow; the tap balance gave the same ten
swaps as in trial A. Detailed routing: 780,026 um and 1,134,697 vias, no
violation, every trunk net within 2% of its plan.

The taps were 6.20 ps apart at SS and 8.03 ps at FF before the ECO, and
3.41 and 7.09 ps after its three swaps. Setup read -36.2 ps and hold
-4.7 ps before the ECO; the ECO reached +5.2 ps of setup with 678 swaps and
-0.9 ps of hold in its own session. Timed as sign-off times it, hold at FF
is +2.14 ps (``u_axis_out.skid_valid``, again behind ``m_axis_tready``).

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     194.8      189.5        149.1      141.1
tap           25      23.9       26.9         16.3       16.2
gate 1        30      26.1       19.4         17.0       11.1
gate 2        30      44.9       19.0         19.5       10.8
leaf          25      31.2       16.9         16.6       9.9
wire below    20      10.5       2.5          12.1       2.6
total         275     331.5      274.2        230.6      191.7
============  ======  =========  ===========  =========  ===========

The insertion is 331.5 ps at SS with 57.3 ps of skew (release 1.1: 342.0
and 57.3) and 230.6 ps at FF with 38.9 ps (239.1 and 35.9).

Why the halves differ
---------------------

Trial C's extracted arrivals, stage by stage, show where the left half
falls behind. The two buffers at the middle of the strip
(``core_clk_trunk_3`` to the left, ``core_clk_trunk_10`` to the right) see
their input at the same time, 84.6 ps at SS, but the next stage's input
arrives 4.5 ps later on the left (135.5 against 131.0 ps) and 5.3 ps later
at FF, over two nets of the same length and load. Below that stage the two
halves add the same. The left net, ``core_clk_trunk_3_net``, shares its
126 um with the feed from the pin (``core_clk_trunk_2_net``), which the
clock stage placed on the trunk's own line from x = 128 um to the middle.
The router put the two on neighbouring tracks, 0.19 um apart, and the
coupling between them is wire delay that the estimate does not see and
that a threshold swap cannot match at both corners: a swap from SLVT to
LVT moved a tap by 3.4 ps at SS and 1.3 ps at FF. Since the left half had
the extra wire delay, trial C's balance could even out SS (3.4 ps) but
left FF at 7.1 ps.

Trial D, the feed off the trunk
-------------------------------

The clock stage now runs the feed from the pin to the middle at the pin's
own height (y = 45.9 um, 2.7 um below the trunk), so that no trunk net has
another beside it. Two further changes aim at the stream port's hold. The
global-route repair reads the constraints again once the global routes'
parasitics are estimated, and the ECO reads them again after the routed
parasitics. The port budgets count from the register nearest the tree's
mean arrival, which the constraints choose when they are read: read at
the start of the stage, they left ``u_axis_out.skid_valid`` at least 20 ps
of hold at FF in trial C's global-route repair, where the same global
routes read again after the estimate gave 8.2 ps, and sign-off read
2.1 ps on the routed block.

The stages ran from the scan database of the release 1.1 run, with the
clock stage of this change, at 8 threads, with ``TRUNK_CORRIDOR = 1``,
``CORRIDOR_ADJUSTMENT = 1.0`` and ``TAP_BALANCE = 1``. Global routing: the
trunk 1,245 um and the rest 978,226 um, no overflow; the tap balance made
nine swaps (``5_1_taps.txt``: 12.6 and 8.9 ps before, 3.8 and 4.7 ps after
on the estimate). Detailed routing: 779,299 um and 1,136,740 vias, no
violation. Every trunk net came out within 3% of its plan.

``5_3_eco_trunk.txt``::

    fast: latest 143.83 ps, earliest 140.31 ps, spread 3.52 ps
    slow: latest 194.14 ps, earliest 190.13 ps, spread 4.01 ps
    After the balance, 4 swaps
    fast: latest 143.83 ps, earliest 140.48 ps, spread 3.35 ps
    slow: latest 194.58 ps, earliest 191.31 ps, spread 3.27 ps

So the taps were within 5 ps at both corners before the ECO. The ECO still
moved four taps (``core_clk_tap_0_0``, ``3_0``, ``5_0`` and ``6_0`` to LVT),
because its balance slows every early branch that has at least 1 ps of room
below the latest tap; the spread changed by less than 1 ps.

Setup read -37.0 ps at SS and hold -0.1 ps at FF before the ECO, and the
ECO reached +6.3 and +5.0 ps with 273 swaps. Timed as sign-off times it
(one corner, the parasitics before the constraints), setup at SS is
+6.29 ps and hold at FF +5.02 ps (``u_axis_out.entry[0].slice[2].stored[25]``
on a shift path); ``u_axis_out.skid_valid`` has 5.83 ps. The two sessions
now agree.

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     186.9      187.9        139.4      139.4
tap           25      28.1       26.9         16.2       16.2
gate 1        30      26.4       19.2         15.1       11.1
gate 2        30      45.1       18.7         14.5       10.6
leaf          25      31.3       16.7         19.3       9.8
wire below    20      11.7       2.5          20.3       2.6
total         275     329.4      272.0        224.8      189.7
============  ======  =========  ===========  =========  ===========

The insertion is 329.4 ps at SS and 224.8 ps at FF, with 57.4 and 35.1 ps
of skew (release 1.1: 342.0 and 239.1 ps, 57.3 and 35.9 ps). The latest
pin at SS is ``u_ubuf.event_frame[2][2]/CLK``, again below
``core_clk_pad_12`` (45.1 ps, 159 um of wire, 28.7 fF, 88 ps of slew).

The same database had 16 pins over the 320 ps slew limit at FF, all on
``net16970``, a net of 106 loads on a ``BUFx24`` in the stream port's
region. The global routes gave it 277 ps at FF and the routed wiring 325
ps, and release 1.1 read 271 ps on the same pins. Its electrical repair
runs before the timing repair, which then resized and swapped its driver,
so global routing now repairs slew once more after the timing repair. On
trial D's global-route database that pass buffers this one net and
nothing else.

Trial E, slew repaired after the timing repair
----------------------------------------------

The same stages from trial D's clock trees, with the flow of 6c44178,
which repairs slew once more after global routing's timing repair. That
pass buffered ``net16970`` alone, and the stage's other figures equal
trial D's. Detailed routing: 779,285 um and 1,136,554 vias, no violation.
The ECO found no pin over its slew limit and reached +5.2 ps of setup and
+5.2 ps of hold from -28.2 and +0.1 ps, with 214 swaps.

But the taps came out 5.30 ps apart at SS and 4.17 ps at FF before the
ECO, against 4.01 and 3.52 in trial D. The earliest was
``core_clk_tap_0_0`` at SS, 1.7 ps earlier than in trial D. The balance on
the global routes had left it and three other light taps (``3_0``, ``5_0``
and ``6_0``) in SLVT, 2.8 to 4.2 ps ahead of the latest once extracted,
because a swap to LVT would have put them up to about 1 ps past the
latest on the estimate, over its 0.3 ps allowance. The ECO then moved
exactly those four. The flow therefore lets a tap pass the latest by 1 ps
in the balance, within the estimate's accuracy, and the ECO keeps 6.5 ps
of setup, since the clean builds at 5 ps read 5.00 to 5.90 ps at sign-off.
On trial E's routed database that ECO margin gave +7.1 ps of setup and
+5.2 ps of hold with 277 swaps. Release 1.2 is the first run of both.

============  ======  =========  ===========  =========  ===========
segment       budget  SS latest  SS earliest  FF latest  FF earliest
============  ======  =========  ===========  =========  ===========
trunk         145     186.7      187.4        139.0      139.0
tap           25      28.0       26.9         16.2       16.2
gate 1        30      26.4       19.2         15.2       11.0
gate 2        30      44.8       18.7         14.4       10.6
leaf          25      31.3       16.8         19.1       9.8
wire below    20      11.6       2.5          19.9       2.7
total         275     328.9      271.5        223.7      189.3
============  ======  =========  ===========  =========  ===========

The insertion is 328.9 ps at SS with 57.4 ps of skew, and 223.7 ps at FF
with 34.4 ps, on the same latest and earliest pins as in trial D.

What limits it, and the next step
---------------------------------

The trunk is on its planned tracks and balanced by construction, and what
is left over the budget at SS on the latest pin is:

- The trunk's resistance, 42 ps over. At the extraction's 11.9 ohm/um the
  straight trunk takes 187 to 188 ps at SS, against the 145 ps that the
  specification drew at 4.0 ohm/um. No repeater size helps (above), so the
  trunk's share of the budget has to be drawn again at the extracted
  figure, or the trunk has to become shorter from the pin to the taps.
  (The 145 ps came from the specification's repeater chains at 5.9 ohm/um.
  Its budget now gives the trunk 190 ps at 11.9 ohm/um.)
- The second gate level, 15 ps over on one branch. ``core_clk_pad_12``
  drives six leaves spread over 44 um from a point 8 um from its tap. The
  clock stage could place a second level at the centre of its leaves, or
  split such a chunk; neither was tried, since each moves the balance of
  the whole tree.
- The leaf of that branch, 6 ps over, at 11 fF on a ``BUFx6f``.


Trials A to C ran from release 1.1's clock trees, trial D from its scan
database and trial E from trial D's clock trees. None of them went through ``signoff`` or the views; the sign-off
figures of the flow with these changes are those of release 1.2.

The routed ECO's trunk balance
------------------------------

In release 1.2 the taps came to the routed ECO 4.54 ps apart at SS and
3.56 ps at FF, within 5 ps, and the ECO's trunk balance still moved five of
them (``core_clk_tap_2_0`` to ``2_3`` and ``7_0``, SLVT to LVT) and left
them 5.19 and 4.10 ps apart. The balance read the latest tap again after
every swap and let a branch pass it by 0.5 ps, so each kept swap could
raise the mark for the next one. It now reads the earliest and latest tap
at both corners once, at the start of each pass, measures a branch's room
against that latest tap, and undoes any swap that leaves a tap of the tree
outside that window. The spread can then only stay or narrow.

We ran the ECO stage alone (``make stage-again STAGE=eco``, 4 threads) on a
copy of the release 1.2 run's routed database and its SPEF (``5_2_route.odb``
and ``5_2_route.spef`` of the release run of 9115bab), once with the
release's flow and once with the flow of c2bcafb. The release's flow gave
the release's ``5_3_eco.odb`` byte for byte, so the release run's sign-off
figures stand for it in the table below. The new balance tried eleven
swaps and kept none. Ten of them put a tap outside the window (the swap of
``core_clk_tap_2_3`` put the latest tap at FF at 143.93 ps against 143.65),
and the eleventh, on the earliest tap ``core_clk_tap_3_0``, stayed inside
but cost 4.9 ps of setup at SS. The new run's ``5_3_eco_trunk.txt``::

    fast: latest 143.65 ps, earliest 140.09 ps, spread 3.56 ps
    slow: latest 195.07 ps, earliest 190.53 ps, spread 4.54 ps
    After the balance, 0 swaps
    fast: latest 143.65 ps, earliest 140.09 ps, spread 3.56 ps
    slow: latest 195.07 ps, earliest 190.53 ps, spread 4.54 ps

=====================================  ==============  ===========
on the release 1.2 routed database     release's flow  new balance
=====================================  ==============  ===========
tap spread before the balance, SS/FF   4.54 / 3.56     4.54 / 3.56
swaps of the balance                   5               0
tap spread after the balance, SS/FF    5.19 / 4.10     4.54 / 3.56
swaps of the whole ECO                 285             262
setup at SS, ECO session               +6.5 ps         +6.5 ps
hold at FF, ECO session                +5.0 ps         +5.4 ps
setup at SS, sign-off ``slack``        +6.53 ps        +6.53 ps
hold at FF, sign-off ``slack``         +5.02 ps        +5.39 ps
ECO stage, 4 threads                   344 s           339 s
=====================================  ==============  ===========

Without the five tap swaps the setup repair reached its margin in one pass
(254 swaps) where the release needed six, and the hold repair made 8 swaps
instead of 14. Sign-off's ``slack`` check passed all 36 items on the
finish stage's database of this test (``signoff run --only slack``, so
SIGNOFF PARTIAL). Its worst setup is the release's path and figure
(``u_tracker.u_correlator.part_two[0][7]`` to ``differential_sum[0][31]``),
and its worst hold at FF is +5.39 ps, into ``u_farrow.head[20]``. The views,
the other sign-off checks and the project's own clock checks (insertion,
skew, segments) were not run on this database.
