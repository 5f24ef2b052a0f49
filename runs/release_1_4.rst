==============================
Release 1.4: signoff --release
==============================

Release 1.4 is commit 5516c84. It mends two faults of the RTL and one of
the constraints that release 1.3 (07da07b) was signed off with, in one new
layout from synthesis. What changed since 1.3:

- Lane receiver (f2b0088): the lane logic reset no longer clocks the FIFO
  entries. Each entry's gate was enabled by its write or by ``logic_rst``,
  and the entries have no reset, so the term rewrote all eight with the
  aligner's word while the core could still read the last round. A lane
  reset in run could put such a word (the training word, or nibbles of two
  words) into the last block before the restart as that lane's sample,
  with no ``loss`` flag.
- Resampler and tracker (69afee1): an instant that starts after a loss of
  its user starts with ``lock`` at 0. The tracker clears ``lock`` only when
  the loss instant's antenna 0 sample reaches it, about 17 cycles after its
  start, while the user's next instant can start 8 or 16 cycles after it.
  The resampler keeps a flag per user from the read that finds the gap
  until the tracker takes that instant (new port ``loss_taken``).
- Constraints (0af8682, 5ade957, 1c2b156): ``scan_en`` is timed in shift.
  Release 1.3 held it by case analysis in both modes, so no sign-off mode
  timed its paths into the scan enables. The routed ECO judges hold with
  the scan enable pins again (2bd72ef).
- Placement (21f3a0c, 90d43f1): ``scan_en`` gets a buffer tree by location.
- Testbench (26a5d43): ``lane_reset_run`` and ``loss_lock``, which fail on
  release 1.3's RTL and pass on this one.

The faults
----------

``lane_reset_run`` makes 112 lane resets in run. On release 1.3's lane
receiver five of them broke the stream, all on lane 3, with only antenna 3
wrong::

    ERROR at 17386.969 ns: user 0 beat 9: expected tuser 00 tdata ff8a02500228f5ce027efba3ff2c024d,
      seen tuser 00 tdata ff3f02750228f5ce027efba3ff2c024d

On this RTL all 112 pass (1,527 beats of each user checked, 113 restarts).
``loss_lock`` restarts a locked user in a stall, so that its first instant
carries ``loss``. On release 1.3's RTL::

    ERROR at 10592.700 ns: attempt 0: beat 1 of user 0 after the one with loss has tuser 10, with lock
    NOTE at 10592.700 ns: attempt 0: the next beat of user 0 follows the one with loss by 16 cycles
    ERROR at 19772.700 ns: attempt 1: beat 1 of user 0 after the one with loss has tuser 10, with lock
    NOTE at 19772.700 ns: attempt 1: the next beat of user 0 follows the one with loss by 8 cycles

and on this RTL both beats show ``lock`` clear. The bench allows twelve
runs, so the two tests follow ``realign`` and ``backpressure`` in their
runs, with the DUT and the bench reset between the tests. With release
1.3's lane receiver the realign run fails in ``lane_reset_run`` after
``realign`` ends with 0 errors, and with its resampler the backpressure run
fails in ``loss_lock``.

The formal property ``lane_drain`` (no FIFO entry written in a lane logic
reset reaches the scheduler) was proved for lane 2 only, whose read slot
comes before the earliest rewrite. It now runs for every lane. On release
1.3's lane receiver lane 3 fails (counterexample in cycle 144: the round
reads entry 0 just after the reset rewrote it). On this RTL lanes 2 and 3
hold, lane 1 has no verdict in 28 minutes, and lane 0 fails: during a core
reset the scheduler's sample registers load lane 0's head word in every
cycle, and lane 0 can write that entry at the edge where its logic reset
rises. Both are listed misses of ``make mutant-proofs``.

scan_en in a sign-off mode
--------------------------

Four forms were judged by ``signoff run --early`` on the placed design of
this RTL (a flow of c8d6840 with the two RTL changes, up to placement and
scan stitching), with timing on the same database in OpenROAD:

1. Free in function, each domain's scan enables against their own clock at
   half its period, with false paths between the domains: ``constrained``
   failed, since a false path leaves a crossing without a bound::

       fail crossings/func: core_clk to reg_clk, rx_fclk0 to reg_clk, rx_fclk1 to reg_clk and 2 more:
         no bound on the paths to u_reg_bridge.aborted/SE, u_reg_bridge.ack_seen/SE and 93 more; ...

2. The same with only the hold against each domain's clock: ``sdc`` failed,
   since a port timed against ``reg_clk`` must have at least half of its
   period as its maximum (``scan_en: [0, 0.4444] ns as written at SS (min
   at most 0, max at least 5)``).
3. Free in function against ``core_clk`` (444.4 ps), bounded into the lanes
   and the register port like an asynchronous input: the early checks
   passed, but the budget leaves 355 ps at SS for the port buffer and the
   distribution over the 506 um strip from the east edge. The placer's
   repair had chained the net through about 50 buffers (-5,286 ps).
   OpenROAD's own rebuffering of the whole net gave a tree of 11 levels
   (-631 ps), and a tree by location (below) -373 ps, most of it in the
   top level's 400 um of wire.
4. Free in shift, against ``core_clk`` at half the shift period into every
   domain, and held at 0 in function: the early checks passed in both
   modes, and the crossing check passed once the reset entries covered
   shift too (with ``scan_en`` free, the search takes it as 0, as the
   inserted-scan entry says, so the reset synchronizers see their resets
   in shift as in function).

The tester moves ``scan_en`` only while the clocks run at the shift period,
and capture takes its pulses after it has settled, so the fourth form times
what the tester does. The function's 444.4 ps would be needed only for a
launch from shift, which the block does not offer. The integration notes
now give ``scan_en`` the shift budget alone.

The tree: the placer's buffers on the net come out, the 14,805 scan enable
pins go into bins of 12 x 12 um with a ``BUFx6f`` each (522 leaves), then
``BUFx12f`` over up to eight leaves (84) and ``BUFx16f`` SLVT over up to
eight of those (12), on the port buffer. Before routing the flow holds
``scan_en`` with 10 ps more than sign-off, because the routed repair only
swaps thresholds.

The run
-------

A clean clone of 90d43f1 built every stage in an empty folder with
``make views`` at the pinned 8 threads, from 14:11 to 15:57 (6,366 s).
Global placement took 992 s. The commits after 90d43f1 change the bench, its
cases, the documents, the proof scripts, the sign-off configuration and the
shift constraints, none of which is an input of a flow stage, so each later
``make`` in this clone found every stage's content stamp as it was and
rebuilt nothing but the views of shift.

The same clone, moved to 7236a1c, then ran ``make signoff
SIGNOFF_ARGS="--release --record"``. Its sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

while its own checks passed: the clock report and the lane check at SS, TT
and FF, the MTBF, the cell mix, the scan shift simulation of all 13 chains
on the routed netlist, the four-state reset simulation and the views
read-back (882 s). ``signoff run --record`` on the build, from a clone of
7236a1c, passed 27 checks and failed ``slack`` in shift::

    fail setup/shift/SS: -5.1657 ns (at least 0), scan_en to u_lane1.u_start_reset.stage[0]/SE;
      48 of 45893 endpoints miss, by 164.3 ns in all

The shift constraints bounded every data pin of a synchronizer's first
stage by one core period from any other domain's clock, and with
``scan_en`` free that took in its paths into their scan enables, at half
the shift period plus the tree. The bound now covers the D pins alone.
OpenROAD on the routed database with that change then found the lanes'
falling-edge capture flops at -1.04 ns, since they take ``scan_en`` half a
period after it may change. The tester moves ``scan_en`` a whole shift
period ahead of the next capture pulse, so these 40 flops are checked at
the falling edge after the next (a multicycle of 2, hold at the edge
before). With both, shift setup read +518 ps at SS with no violating
endpoint (1c2b156).

The sign-off record was then written from this build (5516c84, below), and
the clone, moved to 5516c84, ran ``make signoff SIGNOFF_ARGS=--release``
from 17:06: views of shift were current, and sign-off ended at 17:45::

    SIGNOFF PASS pebble_ulfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left unrun; ``record`` passed its 17 figures against the record of this
build, and ``slack`` passed all 36 items (shift setup +518.1 ps at SS).
Every own check of the run passed: the clock report and the lane check at
SS, TT and FF, the MTBF (3.56e6 years), the cell mix (12.1% SLVT), the scan
shift simulation of all 13 chains on the routed netlist and the four-state
reset simulation. So did the views read-back (787 s), whose routing trial
routed the abstract's pins and joined its supply pins, and whose timing
models of both modes were not optimistic on any port; the shift models now
also time ``scan_en``, which the read-back reports as timed in the model
alone for its crossings into the lane clocks. ``make signoff`` ended with
status 0 at 18:10 (3,816 s).

Figures
-------

===================================  ================  ================  ===============
figure                               release 1.3       release 1.4       release target
===================================  ================  ================  ===============
standard cells, TT workload          17.095 mW         17.112 mW         at most 17.710
block power, TT workload             84.186 mW         84.207 mW
setup slack, SS                      +7.26 ps          +8.22 ps          at least +5
hold slack, FF                       +6.04 ps          +2.42 ps          at least +5
``core_clk`` insertion and skew,     330.2, 52.1 ps    339.3, 71.6 ps    350, 80 ps
SS, without derates
the same at TT                       263.5, 38.4 ps    270.6, 55.0 ps
the same at FF                       229.4, 31.1 ps    237.3, 48.5 ps
lane insertion, SS, at most          131.4 ps          131.3 ps          under 150
worst lane offset, SS                -17.2 ps          -17.9 ps          within 60
synchronizer MTBF                    3.5e6 years       3.6e6 years       over 1,000
clock slew, TT                       35.4 ps           35.3 ps           at most 60
IR drop, worst rail                  1.32%             1.32%             under 2.5%
cell area                            15,611 um2        15,689 um2
wire length                          819,758 um        818,754 um
cells at synthesis                   104,659           104,701
timed endpoints                      62,128            77,149
===================================  ================  ================  ===============

The insertion and skew targets are the specification's limits; release
1.3's own 330 ps is not kept. Shift now times every data and scan enable
pin, hence the timed endpoints.

Line and branch coverage are 98.4% and 96.7%, mutants 93% (28 of 30) and
95% of control (19 of 20), the RTL matched the netlist, the bench sustained
491.52 Msps in 12 runs (13.9 s of simulation), and DRC, LVS and the router
have no violation. SLVT cells are 12.1% of the cells.

The stages' own figures (setup WNS and TNS at SS, hold WNS at FF, in ps,
with the flow's constraints, in which ``scan_en`` has 10 ps of extra hold
before routing):

=================================  ========  ==========  =====
stage                              setup     TNS         hold
=================================  ========  ==========  =====
placement, ideal clocks            -1.4      -1.4        --
clock trees                        -5.6      -49.2       9.9
global route                       -2.6      -14.0       2.9
detailed route, extracted          -31.0     -1,792.4    -5.2
routed repair                      +8.2      0           1.4
=================================  ========  ==========  =====

Global routing had no overflow, and the router ended with no violation on
818,753 um of wire. The routed repair balanced the trunk with 12 swaps,
moved 769 cells in all (616 RVT to LVT and 89 LVT to SLVT for setup, 54
LVT to RVT and 10 SLVT to LVT for hold and the trunk) and trimmed the
insertion at SS from 343.6 to 339.3 ps with two tap buffers.

Power
-----

The standard cells draw 17.112 mW at TT with the workload activity, 0.017
mW over release 1.3 and 17.87% under release 1.2's 20.835 mW (target 15%),
and the block 84.207 mW, with the macros at 67.095 mW as sign-off counts
them (``make power-report`` on the recording run's folder, which ties out to
its ``report.json``). The 620 buffers of the ``scan_en`` tree stand at the
top level and draw 0.004 mW, since ``scan_en`` does not move in the
workload.

Hold at FF
----------

Sign-off's worst hold is +2.42 ps at FF in both modes, on the chain heads
``scan_in[1]`` into ``u_tracker.u_loop.sk5[11]/SI`` and ``scan_in[0]`` into
``u_tracker.u_loop.sk3[11]/SI``::

    clock network delay (propagated)   194.3 ps  (the reference register, at the mean)
    scan_in[1] and four BUFx2 RVT      +51.4 ps  arrival 245.7 ps
    u_tracker.u_loop.sk5[11]/CLK       228.2 ps, + 8.0 uncertainty, + 7.1 hold time

The flops of the tracker's loop sit behind two clock gates and take the
clock 34 ps after the mean at FF. Global routing's repair had given these
port paths four hold buffers for its margin of 5 ps, and routing took some
of it. The routed repair can only swap thresholds, the buffers are already
RVT, and its hold passes found no swap that helped these endpoints. Release 1.3 kept +6.04 ps,
so the release's margin of +5 ps is missed here. The next step is in the
flow: the same extra hold before routing for the ``scan_in`` ports as for
``scan_en``, or chains that start on flops near the mean arrival.

The core clock
--------------

Without derates, ``core_clk`` reaches 339.3 ps at SS with a skew of 71.6 ps
(270.6 and 55.0 ps at TT, 237.3 and 48.5 ps at FF), within the
specification's 350 and 80 ps, against release 1.3's 330.2 and 52.1 ps.
The latest register is ``u_tracker.u_correlator.accumulator_re[9]`` and the
earliest ``u_farrow.wake``. The placement moved with the ``scan_en`` tree
and its clock tree with it; the trim found only two buffers to speed up.

Pictures
--------

.. image:: route_release_1_4.png

The routed block of this run (``make image-routed``), and its core clock
tree, ``clock_tree_release_1_4.png`` (``make image-clock``), both reduced
with ImageMagick.

Open in the release
-------------------

- Hold at FF is +2.42 ps against the release's +5 ps (section Hold at FF).
- ``core_clk`` insertion and skew at SS grew to 339.3 and 71.6 ps (section
  The core clock).
- The multicycle of 2 from ``scan_en`` into the lanes' falling-edge capture
  flops rests on the test protocol alone, with neither a proof nor a
  testbench assertion; ``signoff run --early`` lists it as needing one.
- ``make mutant-proofs`` fails: ``lane_drain_0`` fails during a core reset
  and ``lane_drain_1`` has no verdict in 28 minutes (section The faults).
- ``make gating-proofs`` compares the resampler and the tracker with release
  1.2's RTL, from which they now differ by design, and was not run.
- ``.ci/run`` on a clean clone of 52cfeaf passed all six parts in 1,593 s,
  with 4 flow threads beside this run's flow, so it is not comparable with
  release 1.3's 1,724 s at 8 threads; CI's aim of 20 minutes is not met.
- The sign-off command's ``--record`` cannot be combined with ``--release``,
  so the figures were recorded from this build before the release run, by a
  whole recording run at 7236a1c and a recording run of the timing checks
  at 1c2b156 (the commit that mended the shift constraints).

Not applicable, as the command reports: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no planted fault is listed).
