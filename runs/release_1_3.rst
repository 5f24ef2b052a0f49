==============================
Release 1.3: signoff --release
==============================

Release 1.3 is commit 07da07b. It lowers the block's power at the same
function, outline and timing as release 1.2 (9115bab). What changed since
1.2:

- RTL (03fbf4b, 018bbfa): register banks that load in a few cycles of a
  window or an instant have a second clock gate behind their unit's gate,
  with its test enable on ``scan_en`` (the specification's Clock gating,
  design review rows W1 to W4). The power report of release 1.2 is their
  reason (`Power recovery <power.rst>`_).
- Synthesis (f8f65cf): the tracker and the Farrow unit are mapped without
  ABC's ``dc2`` rewriting, which had turned the Kogge-Stone carry networks
  of the correlator's running sums into ripple chains.
- Clock stage (f8f65cf): each lane's root buffer sits under its pin, a
  lane's delay buffers come out while its register branch is more than
  3 ps behind its gated branches, and leaves on second-level nets of more
  than 75 um are ``BUFx4f`` at least and are not slowed.
- Global routing (f727195): the timing repair starts from a full route.
- Routed ECO: the trunk balance measures against the latest tap once per
  pass (c2bcafb), a capture clock pass slows the leaf above a failing
  capture flop whose path is all SLVT (4cd2465, 802166e), and no capture
  move may take a leaf past the latest leaf output at the start of the pass
  (f8f65cf). In 07da07b its hold judgements leave out the scan enable pins,
  which sign-off never times, its hold pass may also move the capturing
  flop, its hold margin is 6 ps, and it speeds the clock cells above the
  latest register at SS while the insertion is over 328 ps.

The run
-------

A clean clone of 07da07b in an empty folder, with the locked files beside
it, ran ``make signoff SIGNOFF_ARGS=--release`` at the pinned 8 threads.
Every stage was built in the empty folder. The flow's stages took from
00:35 to 02:28, sign-off until 03:27, and the own checks and the views
read-back until 03:59 (12,264 s in all). Its global routing and detailed
routing shared the machine with a four-thread sign-off run of the ECO
trial below, and its own checks with the ``--record`` run.

The sign-off command's last line::

    SIGNOFF PASS pebble_ulfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left unrun, and the ``record`` check found the run's main figures within 2%
of ``runs/signoff.csv`` (candidate B's). Every own check passed: the
clock report and the lane check at SS, TT and FF, the MTBF (3.46e6 years),
the cell mix (12.5% SLVT), the scan shift simulation of all 13 chains on
the routed netlist and the four-state reset simulation. So did the views
read-back::

    route: 554 of 554 nets routed, 80986 um, 0 violations, 351 s at 4 threads
    route: 4 of 4 supply pins on the top's grid, 136 joins to 68 M8 straps
    views_check: 1070 s
    views_check: PASS

``runs/signoff.csv`` was then written from this run's build folder by
``signoff run signoff/pebble_ulfe.toml --record`` in another clean clone of
07da07b, from 03:36 to 04:18, beside the release run's own checks. It
gave SIGNOFF PASS (28 passed, ``record`` not applicable in a recording run)
with the release run's figures.

Figures
-------

===================================  ================  ================  ===============
figure                               release 1.2       release 1.3       release target
===================================  ================  ================  ===============
standard cells, TT workload          20.835 mW         17.095 mW         at most 17.710
block power, TT workload             87.921 mW         84.186 mW
setup slack, SS                      +6.53 ps          +7.26 ps          at least +5
hold slack, FF                       +5.02 ps          +6.04 ps          at least +5
``core_clk`` insertion and skew,     325.1, 52.8 ps    330.2, 52.1 ps    330, 57.3 ps
SS, without derates
the same at TT                       258.8, 40.4 ps    263.5, 38.4 ps
the same at FF                       224.4, 34.3 ps    229.4, 31.1 ps    skew 35.9 ps
lane insertion, SS, at most          140.7 ps          131.4 ps          under 150
worst lane offset, SS                -24.3 ps          -17.2 ps          within 60
synchronizer MTBF                    3.4e6 years       3.5e6 years       over 1,000
clock slew, TT                       33.0 ps           35.4 ps           at most 60
IR drop, worst rail                  1.33%             1.32%             under 2.5%
cell area                            15,655 um2        15,611 um2
wire length                          779,347 um        819,758 um
cells at synthesis                   105,708           104,659
===================================  ================  ================  ===============

Line and branch coverage are 98.2% and 96.9%, mutants 90% (27 of 30) and
95% of control (19 of 20), the RTL matched the netlist, the bench sustained
491.52 Msps, and DRC, LVS and the router have no violation. Every target of
the release is met but the insertion at SS, 0.2 ps over 330 ps (below).
SLVT cells are 12.5% of the cells (at most 32%).

The stages' own figures (setup WNS and TNS at SS, hold WNS at FF, in ps;
the routed figures before and after the ECO are in its session, hold
without the scan enables after it):

=================================  ========  ==========  =====
stage                              setup     TNS         hold
=================================  ========  ==========  =====
placement, ideal clocks            -13.4     -28.4       --
clock trees                        -13.3     -293.6      5.4
global route                       -14.0     -137.8      4.7
detailed route, extracted          -50.8     -1,841.5    -0.6
routed repair                      +7.3      0           6.0
=================================  ========  ==========  =====

Up to global routing the figures equal candidate B's. The global routes
themselves differ a little (721,714 vias related to pin nodes against
721,704), so the routed database is not candidate B's, and the ECO trial on
candidate B's database (below) did not predict this run to the tenth of a
picosecond.

Power
-----

The standard cells draw 17.095 mW, 3.740 mW or 17.95% under release 1.2's
20.835 mW (target 15%), and the block 84.186 mW. The macros are counted as
sign-off counts them, 35.690 mW from their Liberty views and 31.4 mW
stated, 67.090 mW in all (``make power-report`` on this run's build folder,
which ties out to its ``report.json``).

.. table:: standard cells by unit at TT, workload activity, mW

   ======================  ===========  ===========  ======
   unit                    release 1.2  release 1.3  change
   ======================  ===========  ===========  ======
   u_tracker.u_correlator        3.498        1.924  -1.574
   u_tracker, own                1.041        0.346  -0.695
   u_tracker.u_loop              0.607        0.073  -0.534
   u_tracker.u_cordic            0.387        0.073  -0.314
   u_tracker.u_pilot             0.566        0.461  -0.105
   u_farrow                      4.688        4.307  -0.381
   u_ubuf                        1.083        0.891  -0.192
   u_pfb                         4.875        4.887  +0.012
   u_nco                         1.578        1.619  +0.041
   other units                   2.512        2.515  +0.003
   all standard cells           20.835       17.095  -3.740
   ======================  ===========  ===========  ======

.. table:: standard cells by group and kind, mW (internal / switching / leakage)

   ==============  ======================  ======================  ======
   group           release 1.2             release 1.3             change
   ==============  ======================  ======================  ======
   flops           7.714 / 0.621 / 0.042   5.203 / 0.636 / 0.042   -2.496
   clock network   1.994 / 3.039 / 0.051   1.613 / 2.257 / 0.058   -1.156
   combinational   2.783 / 2.410 / 0.135   2.740 / 2.385 / 0.134   -0.069
   repair buffers  0.473 / 1.551 / 0.024   0.431 / 1.577 / 0.018   -0.022
   all             12.964 / 7.621 / 0.252  9.988 / 6.856 / 0.252   -3.740
   ==============  ======================  ======================  ======

By change, from the runs of `Power recovery <power.rst>`_:

========================================================  ================  ===========
change                                                    run               gain (mW)
========================================================  ================  ===========
second clock gates (RTL 03fbf4b, 018bbfa)                 candidate A       -3.777
mapping without ``dc2``, tracker and Farrow unit          candidate B       -0.074
  (combinational +0.110, repair buffers -0.184)
lane root buffers and strong leaves (clock stage)         candidate B       +0.084
flops, the same RTL                                       candidate B       +0.029
routed ECO of 07da07b and a new route                     this run          -0.003
========================================================  ================  ===========

Candidate B's flow changes came together in one run, so their parts are
read from its groups against candidate A's (combinational logic, repair
buffers, clock network and flops), and they add up to its +0.040 mW over
candidate A. The rows add up to the 3.740 mW within rounding. Threshold recovery for leakage was not
tried, since the standard cells leak 0.252 mW at TT. Gating the macros'
clocks was not tried either.

The share of flop clock edges that load no new value fell from 88.0% to
80.7% (the tracker's from 98.0% to 91.0%), and leakage by threshold
flavour is 0.190 mW in SLVT (13,602 cells), 0.055 mW in LVT (23,172) and
0.007 mW in RVT (72,096). The tables of every gate, unit and kind are in
the power report of the run's build folder (``make power-report``).

The routed ECO
--------------

Candidate B of this release missed two targets: hold at FF was +3.72 ps on
a shift path from ``u_tracker.u_correlator.differential_sum[0][12]``
straight into ``u_tracker.d_im[21]/SI``, and the insertion at SS 330.1 ps.
The ECO had seen that path at +3.7 ps, but judged its moves by the worst
hold of the block, which was ``scan_en`` into the scan enables of
``u_tracker.u_loop.sk3[*]`` at +0.2 ps. Sign-off holds ``scan_en`` constant
in both modes and never times those paths, so every hold move that kept
them at +0.2 ps passed, however far it took a real path. Run alone on a copy
of candidate B's routed database, the first form of the insertion trim
moved ``core_clk_tap_6_0`` to SLVT, took the insertion from 330.1 to
329.5 ps, and took ``u_tracker.u_correlator.accumulator_im[19]/SI``, a
shift path launched below that tap, to +3.7 ps, unseen behind the scan
enables. The ECO now judges hold without the scan enable pins. Its hold
pass moves the capturing flop as well: ``u_tracker.d_im[21]`` in RVT reads
+5.9 ps where LVT read +3.7 ps. The trim comes ahead of the hold repair,
and may take the worst hold down to 0 ps, which the repair then restores.

On candidate B's routed database the ECO of 07da07b ended at +9.7 ps of
setup, +5.9 ps of hold and 329.5 ps of insertion, and sign-off's timing
checks on the result (``signoff run --only timing``, 8 of 8 passed) read
+9.68 and +5.87 ps. A whole sign-off run of that trial build (``signoff run
-j 4``, a copy of candidate B's build folder with the new ECO, finish and
extraction) passed 28 checks and failed ``rtl``: 4,527 of 14,845 registers
unmatched and one (``u_ubuf.read_select_hold``) reported as different. Its
comparison took 4,091 s and went a way that neither candidate B's run nor
this run took (the RTL read again with optimisation, and ABC's SAT at a
conflict limit of 100 where the passing runs used 3,000), while this run's
flow shared the machine. This run's ``rtl`` check passed on its own
netlist. The cause of the trial's failure was not found. In this run, from its own routes::

    eco: core_clk insertion at SS 330.2 ps at u_farrow.taps[74]/CLK, limit 328.0 ps
    eco: core_clk insertion at SS 330.2 ps at u_farrow.taps[74]/CLK after 0 moves
    eco: hold pass 1, 36 endpoints under margin, 43 swaps, worst 3.8 ps
    eco: launch clock core_clk_leaf_406 SL to L for u_tracker.d_im[21]/SI, hold 3.8 to 6.0 ps, setup 7.3 to 7.3 ps
    eco: setup 7.3 ps at SS, hold 6.0 ps at FF after the repair (0.7 ps with the scan enables)

The taps came to the ECO 3.91 ps apart at SS and at FF (early arrivals
with the early derate, ``5_3_eco_trunk.txt``). The trunk balance, which
now measures a branch's room against the latest tap at the start of its
pass, made no swap and left the spread at 3.91 ps, where release 1.2's
balance had widened it from 4.54 to 5.19 ps at SS.

Sign-off read +7.26 ps of setup and +6.04 ps of hold, the worst on a
Farrow history shift path (``u_farrow.head[270]`` into
``u_farrow.history[2].ring[1][21]``).

The insertion at SS
-------------------

The latest pin is ``u_farrow.taps[74]`` at 330.2 ps, and every cell above
it is already SLVT, so the trim had nothing to move
(``make clock-segments``, without derates)::

    core_clk_trunk_1  .. trunk_8   5 x BUFx12f_ASAP7_75t_SL   trunk 191.5 ps (budget 190)
    core_clk_tap_2_1             BUFx16f_ASAP7_75t_SL   24.7 ps (25)
    u_farrow.u_gate.u_icg_8      ICGx4_ASAP7_75t_SL     32.5 ps (30)
    u_farrow.u_taps_gate.u_icg   ICGx4_ASAP7_75t_SL     36.8 ps (30), 61.4 um routed, 15.1 fF
    core_clk_leaf_906            BUFx4f_ASAP7_75t_SL    32.7 ps (25)
    wire below the leaf                                  12.0 ps (20)

Release 1.2 had 325.1 ps at SS. Three attempts at 330 ps have now missed:
candidate A (342.1 ps), candidate B (330.1 ps) and this run's ECO trim
(330.2 ps, 329.5 ps on candidate B's routes). The insertion stays within
the specification's 350 ps, and the skews within the release's 57.3 and
35.9 ps. What limits it is the Farrow unit's taps gate, a second gate that
drives 61 um of wire to its leaves, and its leaf, 14.5 ps over their
budgets together. Neither can change in a swap-only ECO. The next step is
in the clock stage: a stronger cell or a clone for that gate, placed at its
leaves' centroid.

Views read-back
---------------

The trial routed all 554 signal pins of two copies of the abstract with no
violation and joined the four supply pins of both copies to the test top's
M8 and M9 grid. The timing models of both modes were compared with the
block's own timing on every port at SS, TT and FF, and their clock tree
paths with the block's arrivals, and no figure was optimistic. The
integration notes' pin, clock insertion, lane and scan chain tables and the
specification's cells by unit and synchronizer tables were written from this
run's reports by ``make doc-tables``.

Pictures
--------

.. image:: route_release_1_3.png

The routed block of this run (``make image-routed``), and its core clock
tree, ``clock_tree_release_1_3.png`` (``make image-clock``), both reduced
with ImageMagick.

Open in the release
-------------------

- ``core_clk`` insertion at SS is 330.2 ps against the release's 330 ps,
  after three attempts (above).
- The flow does not repeat from run to run at global routing: this run's
  global routes differ from candidate B's of the same flow up to that
  stage by a few vias, with equal stage figures.
- The whole sign-off run of the ECO trial on candidate B's build failed
  its ``rtl`` check (above), cause not found.
- ``.ci/run`` on a clean clone of 58afe07 (this record) passed all six
  parts in 1,724 s, against 1,530 s for release 1.2's and 1,435 s for the
  same checks on a clone of f8f65cf, so CI is not shown to take no longer
  than in release 1.2 (run table, section CI).
- ``make gating-proofs`` leaves its tracker proof undecided, so that target
  fails; the correlator, the resampler and the user buffers are proved
  equal to release 1.2's RTL after reset.

Not applicable, as the command reports: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no planted fault is listed).
