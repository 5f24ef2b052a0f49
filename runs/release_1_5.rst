==============================
Release 1.5: signoff --release
==============================

Release 1.5 is commit 7cc93ee. It has release 1.4's RTL, bench, placement
and clock trees, and repairs the one release margin that 1.4 missed: hold at
FF was +2.42 ps against +5 ps. What changed since 1.4 (5516c84):

- Global routing (9a2ebbc): the scan chain heads behind ``scan_in[0]`` to
  ``scan_in[7]`` are repaired with 38 ps of hold uncertainty, 30 ps beyond
  sign-off's 8 ps. The stage stops unless it finds exactly eight of them.
- Scan shift run (29cbb29): the run enters and leaves shift by the test
  protocol and asserts the conditions that the shift constraints rest on,
  among them the multicycle of 2 from ``scan_en`` into the lanes'
  falling-edge capture flops. ``make scan-shift-selftest``, part of the own
  checks, moves ``scan_en`` while the clocks pulse and must see that
  assertion fail.
- Shift constraints and integration notes (29cbb29): the tester moves
  ``scan_en`` only in a shift period without clock pulses.

Hold of the chain heads
-----------------------

In release 1.4 global routing repaired the chain heads to its usual macro
and port margin of 23 ps of hold uncertainty and 5 ps of margin. Once
routed, sign-off read +2.42 ps at FF on four of them (``scan_in[0]``,
``[1]``, ``[2]`` and ``[7]``, into ``u_tracker.u_loop`` flops that take
the clock 34 ps after the mean arrival), so routing took about 18 ps from
these paths. Their buffers were RVT already, and the routed repair only
swaps thresholds. With 38 ps, global routing gave each of the eight paths
six ``BUFx2`` RVT hold buffers instead of four or five (read from the two
global route databases). Their setup is timed at the shift budget of 5 ns,
so the extra delay costs no setup. In the sign-off run below no chain head
is among the 30 worst hold paths at FF of either mode, which span +6.1 to
+8.7 ps, so each has at least +8.7 ps.

The multicycle of ``scan_en``
-----------------------------

The multicycle of 2 from ``scan_en`` into ``u_lane*.capture_fall*/SE``
(hold at the falling edge before the move) is true only if no lane clock
falls in the half period after ``scan_en`` may move. The scan shift run now
drives the protocol that the integration notes give the tester: one
capture pulse with ``scan_en`` at 0, a shift period without pulses in which
``scan_en`` rises 2.5 ns after its start, the whole shift, then a period
without pulses in which ``scan_en`` falls, and one capture pulse. Its
assertions:

- no clock rises within half a period after ``scan_en`` moves (the
  half-period budget of every scan enable);
- no lane clock falls within a whole period after it (the multicycle);
- every lane clock fell at least half a period before it (its hold);
- ``scan_en`` moves exactly twice.

On release 1.4's routed netlist the run passed with 0 protocol errors and
every chain shifted without error (329 s), and the self-test, in which the
clocks keep pulsing while ``scan_en`` moves, failed as it must, with two
errors of the multicycle assertion (23 s)::

    scan_shift: protocol: lane clock falls within a period after scan_en at 20000, scan_en moved at 17500
    scan_shift: protocol: lane clock falls within a period after scan_en at 40000, scan_en moved at 37500

The assertion holds the project's own scan run to the protocol. The tester
is bound to it by the integration notes (Test), which the chip's test
program must follow.

The run
-------

A clean clone of 9a2ebbc took release 1.4's build folder, whose content
stamps held from synthesis to the clock trees, and ``make views`` at the
pinned 8 threads rebuilt global routing and every later stage, from 18:36
to 19:40 (detailed routing 1,574 s). The clone moved to 29cbb29 during
global routing. Its changes touch no flow stage, and the views of shift
were built with its shift constraints.

``signoff run --record`` on that build (at 29cbb29) passed 27 checks and
wrote the record (7cc93ee). Its lock check had no locked copy to compare in
that folder. ``make own-checks`` on the same build passed every check,
among them the scan shift run with the protocol and its self-test.

The clone, moved to 7cc93ee, then ran ``make signoff
SIGNOFF_ARGS=--release`` from 20:25 with every stage current, and the lock
compared with its locked copy. Sign-off ended after 2,019 s::

    SIGNOFF PASS pebble_ulfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left unrun; ``record`` passed its 17 figures against the record of this
build, and ``slack`` passed all 36 items. Every own check of the run passed:
the clock report and the lane check at SS, TT and FF, the MTBF (3.58e6
years), the cell mix (12.1% SLVT), the scan shift simulation of all 13
chains on the routed netlist with ``scan_en`` moved twice and no protocol
error (345 s), its self-test, and the four-state reset simulation. So did
the views read-back (794 s). ``make signoff`` ended with status 0 at 21:27
(3,726 s).

Figures
-------

===================================  ================  ================  ===============
figure                               release 1.4       release 1.5       release target
===================================  ================  ================  ===============
standard cells, TT workload          17.112 mW         17.128 mW         at most 17.710
block power, TT workload             84.207 mW         84.223 mW
setup slack, SS                      +8.22 ps          +6.55 ps          at least +5
hold slack, FF                       +2.42 ps          +6.12 ps          at least +5
``core_clk`` insertion and skew,     339.3, 71.6 ps    343.5, 75.6 ps    350, 80 ps
SS, without derates
the same at TT                       270.6, 55.0 ps    271.2, 55.3 ps
the same at FF                       237.3, 48.5 ps    236.2, 47.0 ps
lane insertion, SS, at most          131.3 ps          131.3 ps          under 150
worst lane offset, SS                -17.9 ps          -18.0 ps          within 60
synchronizer MTBF                    3.6e6 years       3.6e6 years       over 1,000
clock slew, TT                       35.3 ps           34.9 ps           at most 60
IR drop, worst rail                  1.32%             1.32%             under 2.5%
cell area                            15,689 um2        15,690 um2
wire length                          818,754 um        818,724 um
===================================  ================  ================  ===============

Setup at SS is +6.55 ps, on ``u_tracker.bus_user[1]`` into
``u_tracker.register_rdata[13]``, and shift setup +518.7 ps. The standard
cells draw 17.79% less than release 1.2's 20.835 mW (``make power-report``
on the recording run's folder, which ties out to its ``report.json``).

The stages' own figures (setup WNS and TNS at SS, hold WNS at FF, in ps,
with the flow's constraints). Placement and the clock trees are release
1.4's:

=================================  ========  ==========  =====
stage                              setup     TNS         hold
=================================  ========  ==========  =====
global route                       -2.6      -14.0       2.9
detailed route, extracted          -34.5     -1,872.5    -1.5
routed repair                      +6.5      0           6.1
=================================  ========  ==========  =====

Global routing had no overflow and inserted 63 hold buffers (66 in release
1.4), and the router ended with no violation on 818,724 um of wire. The
routed repair balanced the trunk with 3 swaps and moved 755 cells in all
(632 RVT to LVT and 82 LVT to SLVT for setup, 40 LVT to RVT and one SLVT to
LVT for hold and the trunk).

The core clock
--------------

The insertion at SS is 343.5 ps with a skew of 75.6 ps, within the
specification's 350 and 80 ps. Release 1.4's routed repair took it from
343.6 to 339.3 ps by speeding two tap buffers. Here the first such move
(``core_clk_tap_6_0`` to SLVT, 339.2 ps) took the worst hold at FF from
+0.6 to -0.7 ps before the hold pass, and the repair keeps a move only
when hold stays at 0 or gets no worse, so it made none. The latest path
runs through a correlator entry's second clock gate, which takes 48.7 ps
against its share of 30 ps (``make clock-segments``).

Pictures
--------

.. image:: route_release_1_5.png

The routed block of this run (``make image-routed``), and its core clock
tree, ``clock_tree_release_1_5.png`` (``make image-clock``), both reduced
with ImageMagick.

Open in the release
-------------------

- ``core_clk`` insertion and skew at SS are 343.5 and 75.6 ps, within the
  specification's limits by 6.5 and 4.4 ps.
- ``make mutant-proofs`` fails on ``lane_drain_0`` (a listed miss: the
  sample registers load a stale head word in core reset, which is not
  used; ``lane_drain_0_after_reset`` holds). ``lane_drain_1`` is now proved.
- ``make gating-proofs`` compares the resampler and the tracker with release
  1.2's RTL, from which they differ by design since release 1.4, and was
  not run.
- The sign-off command's ``--record`` cannot be combined with ``--release``,
  so the figures were recorded from this build before the release run.
