Release 1.6 candidate: one read of I, laid out again
=====================================================

The tracker's loop formed ``S * I`` for ``Rbase`` from ``I[15:0]`` at
``step[1]`` and ``I[31:16]`` at ``step[2]``. A ``FREQ`` write landing at
the end of the ``step[1]`` cycle gave the update an ``r`` from the written
upper half and the old lower half, a value that ``I`` never held, and it
stayed in force until the user's next update. 52808e2 reads both halves at
``step[1]`` and holds the upper half for a cycle (16 flops). The testbench's
new ``freq_write_update`` (81695b8) fails on the old loop with seeds 1 to
20 and passes on the new one. The RTL change needs a new layout, which the
flow built from an empty folder at the pinned 8 threads.

First build
-----------

Release 1.5's flow on the new RTL (52808e2) placed at -1.0 ps and routed
clean (no overflow, no router violation). Global routing inserted 487 hold
buffers (63 in release 1.5). The routed repair left two misses:

- ``core_clk`` insertion at SS of 350.8 ps, over the specification's 350.
  The latest pins are the accumulators of correlator entry 14, whose second
  clock gate drives six leaves over 53 by 32 um (92.7 ps of slew at its
  output). Every cell from leaf to tap was SLVT after the trim's one move,
  so the trim had nothing left to try.
- Hold at FF of +2.34 ps in sign-off (``--only timing``), under the
  release's +5 ps, from ``m_axis_tready`` into
  ``u_axis_out.m_axis_tvalid``. The port also drives the skid buffer's
  enables, the block's worst setup paths (+6.25 ps at SS), and global
  routing had put one hold buffer at the port for both. Slowing the shared
  input buffer or NOR gate in a single-corner trial cost the skid enables
  9 to 16 ps of setup, and the capture flop's threshold made hold worse.
  The repair's own two-corner session read a worst hold of 3.1 ps. Its port
  budgets are likely to count from another reference register than
  sign-off's one corner (from the constraint helper's code, not measured).

::

    eco: insertion core_clk_tap_5_1 L to SL, insertion 355.2 to 350.8 ps, hold -2.3 to -2.3 ps, setup 7.8 to 8.3 ps
    eco: setup 7.4 ps at SS, hold 3.1 ps at FF after the repair

Fixes
-----

- The trim also tries the trunk buffers above the tap (ebbf08a). A trunk
  move shifts a whole bin, so it may leave setup at 0 ps or more, and a setup
  pass follows. On the first build it took ``core_clk_trunk_13`` to SLVT,
  346.0 ps, and the setup pass restored the margin.
- Global routing gives the registers behind ``m_axis_tready`` that have
  more than 100 ps of setup from the port 38 ps of hold uncertainty, the
  others 23 ps (713c28e). The repair then put a hold buffer at
  ``m_axis_tvalid``'s D pin, on that branch alone.

Runs
----

Build A is the first build with ebbf08a's routed repair. ``make signoff
SIGNOFF_ARGS=--record`` on it gave::

    SIGNOFF PASS pebble_ulfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check and the views read-back (1,093 s) passed with it.

Build B rebuilt global routing and the later stages with 713c28e, from
build A's clock trees, and ``make signoff SIGNOFF_ARGS=--record`` on it
gave::

    SIGNOFF PASS pebble_ulfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst hold at FF, +6.05 ps, and its worst setup at SS, +8.59 ps, are
within the release's margins. Global routing put a BUFx2 RVT hold buffer at
``m_axis_tvalid``'s D pin. The standard cells draw 17.050 mW at TT with the
workload activity, 18.17% under release 1.2's 20.835 mW.
Every own check passed with it (clock report and lane check at SS, TT and
FF, MTBF, cell mix, the scan shift run of all 13 chains and its self-test,
the four-state run). The views read-back passed in 862 s.

===================================  ==============  ==============  ==============  ==============
figure                               release 1.5     build A         build B         target
===================================  ==============  ==============  ==============  ==============
setup slack, SS                      +6.55 ps        +6.95 ps        +8.59 ps        at least +5
hold slack, FF                       +6.12 ps        +2.39 ps        +6.05 ps        at least +5
standard cells, TT workload          17.128 mW       17.050 mW       17.050 mW       at most 17.710
block power, TT workload             84.223 mW       84.139 mW       84.138 mW
``core_clk`` insertion and skew, SS  343.5, 75.6 ps  346.0, 75.2 ps  346.2, 75.5 ps  350, 80 ps
IR drop, worst rail                  1.32%           1.32%           1.32%           under 2.5%
cell area                            15,690 um2      15,667 um2      15,676 um2
wire length                          818,724 um      806,468 um      806,526 um
cells at synthesis                   104,701         104,612         104,612
===================================  ==============  ==============  ==============  ==============

The stages' own figures (setup WNS and TNS at SS, hold WNS at FF, in ps):

===================================  ========  ==========  =====
stage                                setup     TNS         hold
===================================  ========  ==========  =====
placement (both)                     -1.0      -1.0
clock trees (both)                   -8.6      -135.4      10.0
global route, A                      -6.2      -206.5      0.7
detailed route, extracted, A         -34.4     -130.9      -2.3
routed repair, A                     +7.6      0           3.1
detailed route, extracted, B         -37.1     -129.0      -2.2
routed repair, B                     +8.6      0           6.0
===================================  ========  ==========  =====

Global routing of B inserted 615 hold buffers. Its stage report gives the
same figures as A's, so it is left out.

Pictures
--------

.. image:: route_build_1_6.png

The routed block of build B (``make image-routed``), and its core clock
tree, ``clock_tree_build_1_6.png`` (``make image-clock``), both reduced with
ImageMagick.

Open
----

- No ``--release`` run was made on either build.
- The routed repair's two-corner session and sign-off disagree on port
  hold (3.1 ps against 2.34 ps on build A); the cause given above is not
  measured.
- Global routing now inserts hundreds of hold buffers (487 and 615, against
  63 in release 1.5). The cause was not traced.
- The integration notes' power table and hand-off view rows still give
  release 1.5's run. The tables that ``make doc-tables`` writes give build
  B's.
