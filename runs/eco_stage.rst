Routed timing repair
====================

The ``eco`` stage sits between detailed routing and the finish stage. It
reads the routed database and the SPEF that ``flow/extract.tcl`` wrote from
it in a session of its own, at the slow and the fast corner. It then repairs
setup at SS and hold at FF by threshold swaps alone, then any pin over its
slew limit by moving its driver one flavour faster, and saves
``5_3_eco.odb``, which the finish stage reads.

The extraction must not run in the session that saves the database: it
reorders the wires and drops the router's min-area patches (191,322 in the
fourth full pass), which gave that pass 28,426 DRC markers at sign-off.

A swap keeps the cell's outline and pins, so every wire stays valid and
nothing is routed again. The stage checks that for each pair of masters it
uses (outline, pin shapes, and obstructions on the routing and cut layers;
the abstracts of the three flavours differ only in their threshold layers)
and stops if a pair differs. For each endpoint under its margin, every
cell of the data path (the launching register included, the clock tree and
the capturing cell left out) moves one flavour, faster for setup and slower
for hold. A move stays if the worst slack on the cell's own pins improves
and the other check on those pins stays at its margin or no worse than
before. Passes repeat until the margin is met or no move is left.

The first version of the stage (below) also sized cells and inserted hold
buffers, and so had to route again. Its detailed routing assigned tracks to
every net of the block and needed the route stage's 2 hours and 42 GB, so
it was replaced.

Threshold swaps on the third full pass
--------------------------------------

The stage ran at 3 threads on a copy of the third full pass's routed
database (flow of fd0c3cc). It took 13.6 s after the 102 s extraction::

    eco: setup -6.1 ps at SS, hold -5.7 ps at FF
    eco: setup pass 1, 16 endpoints under margin, 54 swaps, worst 0.4 ps
    eco: setup pass 2, 1 endpoints under margin, 3 swaps, worst 6.4 ps
    eco: hold pass 1, 18 endpoints under margin, 20 swaps, worst 2.2 ps
    eco: hold pass 2, 2 endpoints under margin, 0 swaps, worst 2.2 ps
    eco: swaps 3 kinds: {L to SL} 26 {R to L} 31 {L to R} 20
    eco: setup 6.4 ps at SS, hold 2.2 ps at FF after the repair

=====================  ==============  ==============
figure                 routed          after swaps
=====================  ==============  ==============
setup WNS at SS        -6.1 ps         +6.4 ps
hold WNS at FF         -5.7 ps         +2.2 ps
swaps                                  77
=====================  ==============  ==============

Hold stops at +2.2 ps, under its 5 ps margin, because the cells left on
the two worst paths (the sine macro's write data) are already RVT, the
slowest flavour that the flow uses. The flow now gives macro inputs 15 ps
more hold margin at global routing, so those paths should reach this stage
with slack. The figures are the stage's own, with the extracted parasitics
kept on every net. Sign-off was not run on this copy.

First version: sizing, buffers and routing
------------------------------------------

The first version repaired with sizing, threshold swaps and hold buffers,
legalized the new and resized cells with every other cell locked, removed
the wires of every net whose pins changed or moved, and routed those nets
globally (incremental) and then in detail.

Margins
~~~~~~~

On the detailed route database of the second full pass (56dddb4), the
stage's own extraction reads exactly what sign-off read on that run:

=====================================  ==============  ============
parasitics                             setup at SS     hold at FF
=====================================  ==============  ============
sign-off, its own extraction           -88.2 ps        -8.9 ps
flow extraction, detailed routes       -88.2 ps        -8.9 ps
flow estimate, global routes           -178.5 ps       +4.4 ps
=====================================  ==============  ============

The difference between the flow's extraction and sign-off is 0.0 ps in
both, against 90.3 ps of pessimism in setup and 13.3 ps of optimism in
hold for the global route estimate. The margins therefore only cover the
nets that the repair changes, which are timed from placement until they
are routed and extracted. The placement model reads hold 2 ps worse than
the extraction (see the run record "Parasitics correlation", section
"Timing of the whole netlist"), and a changed net is a small part of any
path, so we set both margins to 5 ps (``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN``).

Test on the second full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage ran at 4 threads on a copy of that run's detailed route
database. Up to the detailed routing it took 5 minutes 52 seconds and at
most 5.4 GB::

    step extract_parasitics: 107.7 s
    eco: setup -88.2 ps at SS, hold -8.9 ps at FF
    [INFO RSZ-0051] Resized 976 instances: 28 up, 0 up match, 0 down, 948 VT
    step repair_setup: 77.0 s
    [INFO RSZ-0032] Inserted 81 hold buffers.
    step repair_hold: 22.9 s
    step detailed_placement: 3.5 s
    eco: 241 cells added, 259 placed or moved, 599 nets to route
    eco: setup -22.0 ps at SS, hold 5.0 ps at FF before routing

========================================  ====================  =========================
figure                                    routed database       repaired, before routing
========================================  ====================  =========================
setup WNS at SS                           -88.2 ps              -22.0 ps
setup TNS at SS                           -5,974 ps             -170 ps
hold WNS at FF                            -8.9 ps               +5.0 ps
hold TNS at FF                            -341 ps               0
cells added                                                     241 (BUFx2, RVT)
cells resized                                                   959 (941 threshold swaps)
nets to route again                                             599
DRC after detailed routing                267 (Rect Only, M4)   not measured
========================================  ====================  =========================

The database holds 241 new hold buffers, although the repair reports 81.
Legalization moved the new and resized cells by at most 10 um. The
incremental global route took 0.1 s, and the database then held 830 more
guides than before.
The setup figure after repair is that of the repair itself: extracted
parasitics on the untouched nets and the placement model on the 599
changed ones. The remaining -22.0 ps is on the tracker's correlator
(``u_tracker.u_correlator.running_negative_im[54]``), where sizing and
threshold swaps found no further move.

Two faults were found and fixed on the way. With the global routes loaded,
rebuffering builds its trees from them, and on a routed database the
guides do not join every net's pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_tracker.user_ratio\[95\]/QN' and net '_039647_' at grid (387315, 31635):
    found route to 1 pins, expected 3

The setup repair therefore runs with ``-skip_buffering``. And the
extracted RC network stays in the database after ``extract_parasitics``,
which made the saved database 254 MB instead of 203 MB. The stage now
removes it once the SPEF is read, since the timer keeps its own copy.

With margins that the routed database already meets (-100 and -20 ps), the
stage wrote a ``5_3_eco.odb`` identical to its input. Since the copy kept
its source's time, the stage now sets the time of the copy, or make would
run the stage again.

Detailed routing
~~~~~~~~~~~~~~~~

The detailed routing of the ECO did not finish. Pin access took 9 minutes
12 seconds at 6.1 GB. The router then assigned tracks to 1.08 million
wires, the same count as the route stage of the second full pass, and in
the first two minutes of its first iteration it grew to 16.5 GB and was
still growing, so we stopped it. The route stage held about 42 GB for the
same work, far above the 8 GB this test could use. So the router does not
route only the changed nets. It works through the whole block again, and
the stage must be given the route stage's time and memory.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The detailed routing of the repaired block, the DRC count after it, the
  antenna check and the final extraction did not run, so setup and hold
  after the ECO are not measured. The figures above are the repair's own.
* Sign-off was not run on an ECO database.
* Setup repair inserts no buffers (see RSZ-0074 above), so a path that
  sizing cannot mend stays open.
* The 267 Rect Only violations at the west pins belong to the floorplan
  of 56dddb4, which is fixed since.
* Whether the router takes the changed nets cleanly along their new
  guides, among the kept wires, was not seen.
