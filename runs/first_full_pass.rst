First full pass to GDS
======================

The first run of every stage, from synthesis to the routed database and the
GDS, on the RTL of commit a464ac2 (the resampler, NCO, filterbank and tracker
pipelines merged) with the flow as committed up to e0d4fb2. It ran as
``make signoff THREADS=12`` and then 14 from detailed routing on. Timing
repair was not part of it (see below), so the routed design misses setup and
hold; the run was meant to show every stage working and to list every miss.

Stages
------

===================  ===========  ==========  ==========  ==========  ==========================
stage                cells        setup WNS   setup TNS   hold WNS    notes
===================  ===========  ==========  ==========  ==========  ==========================
synthesis            104,951      +14.0       0           --          worst unit the tracker
placement            108,153      -144.3      -42,510     --          ideal clocks
clock trees          110,424      -260.0      -269,834    -116.8      no timing repair
global route         110,955      -338.7      -416,034    -170.4      0 overflow, 1.21 m of wire
detailed route       --           --          --          --          stopped, see below
===================  ===========  ==========  ==========  ==========  ==========================

Slacks are in ps at SS for setup and at FF for hold, with parasitics
estimated from placement or global routes, from ``reports/3_place.txt``,
``4_cts.txt`` and ``5_1_grt.txt``. Cells exclude fill and taps.

Placement
---------

The worst paths at placement ran from the csr's bus flops at the west end to
the tracker's user registers at the east end, one cycle across the strip::

    u_csr.bus_addr -> u_tracker.integrator     128 endpoints   -144.3
    u_csr.bus_addr -> u_tracker.user_freq      128 endpoints   -130.9
    u_tracker.u_correlator (inside)             323 endpoints    -55.1

The tracker now registers the bus on arrival (commit f005495). A
placement of that RTL in a separate build gave -89.2 ps and -1.37 ns of TNS;
its worst path is a CORDIC flop of the weakest scan flop size driving seven
loads (274 ps of slew), which sizing fixes. With setup repair added to the placement
stage the placement met the bound, at -2.8 ps (``placement_closed.rst``).

Clock trees
-----------

``scripts/clock_report.tcl`` on the clock-tree database (placement
parasitics):

===========================  =========  =========
figure                       SS         FF
===========================  =========  =========
core insertion (ps)          813.8      567.4
core skew (ps)               297.4      242.6
lane insertion (ps)          45 to 77   25 to 49
capture-flop skew (ps)       1.4 to 1.9 1.3 to 4.0
worst lane offset (ps)       30.2       24.5
===========================  =========  =========

The lanes meet their limits at both corners; the core tree misses both of its
limits (see the first clock tree record). The synchronizer MTBF on the same
database is 3.2e4 years (``scripts/mtbf.tcl``), and SLVT is 7.9% of the cells
at a utilization of 54.8% (``scripts/cell_mix.tcl``).

Timing repair
-------------

``repair_timing -setup`` after the clock trees, on 3,837 failing endpoints
with the core tree's skew, printed no progress line in 25 minutes, neither on
all endpoints nor on the worst 5%, and was stopped. The placement stage then got
setup repair, where few endpoints fail.

On the closed placement (commit 4e721fe) the clock trees left setup at
-203.3 ps and hold at -91.4 ps, mostly from the core tree's skew. Hold repair
on that database fixed 5,934 endpoints with 11,406 hold buffers in 372 s, and
setup repair on the worst 20% of the then 2,150 failing endpoints took 238 s::

    after hold repair   core_clk  setup WNS -263.2 ps TNS -99,370 ps  hold WNS  10.0 ps
    after setup repair  core_clk  setup WNS  -51.8 ps TNS -13,597 ps  hold WNS  -5.2 ps

The lanes and reg_clk then met setup and hold. The clock stage runs these two
repairs again; the routing stage has none yet. The hold buffers add about
10% to the cell count, which the core tree's skew mostly causes.

Routing
-------

Global routing with 50%, 40% and 25% of M2, M3 and M4 to M7 held back had no
overflow and used 31.9% of the resources. Three buffers for long wires that
electrical repair had put over the macro row could not be legalized within
the default 27 um, so the repair step now lets them move 100 um. Filler
placement needs fill of each threshold flavour, because each has its own
implant. Detailed routing at 14 threads ended its first iteration after 16 minutes
with 30,127 violations, most of them on M2 near the cells' pins, and a peak
of 45 GB::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1494      0    160      0    130      0     16
    Metal Spacing      224    668      0   1286      0    418      0    248
    Recheck             19   5047      0   3371      0   1065      0    278
    Short                0   2170     70    379     19    438     24    110
    eolKeepOut           0   9369      0    571      0    748      0    105

Five minutes into the second iteration the kernel stopped the router for
want of memory (47 GB resident, with the CI dry run beside it)::

    Out of memory: Killed process 813 (openroad.bin) total-vm:48243820kB

Detailed routing was started again at 8 threads. It used about 35 GB and
had 12,589 violations at 60% of its first iteration after 17 minutes, when
it was stopped to leave the memory to a CI run. Whether it converges is not
known.

What failed or went unchecked
-----------------------------

* Detailed routing, the GDS, the hand-off views and ``signoff run`` on the
  routed database did not run to the end; no routed timing, power, drop,
  DRC or LVS figure exists.
* Timing repair after the clock trees and after global routing is out of the
  flow until it runs in reasonable time on a design that is closer to
  timing; hold was not repaired anywhere (-170.4 ps at FF at global route).
* The core clock tree misses 350 ps of insertion and 80 ps of skew.
* The clock, MTBF and cell-mix figures used placement parasitics on the
  clock-tree database, not extracted routing.
