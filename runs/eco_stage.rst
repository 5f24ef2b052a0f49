Routed timing repair
====================

Until now nothing repaired timing once the block was routed, so sign-off
judged whatever the global route estimate had left. The ``eco`` stage now
sits between detailed routing and the finish stage. It reads the routed
database, extracts it with the platform's rules and reads that SPEF at the
slow and the fast corner. If setup at SS and hold at FF both meet their
margins, it copies the database through unchanged. Otherwise it repairs
setup and then hold, legalizes the new and resized cells with every other
cell locked, removes the wires of every net whose pins changed or moved,
routes those nets globally (incremental) and then in detail, and saves
``5_3_eco.odb``, which the finish stage now reads.

The stage changes no wire that it need not change. Threshold swaps keep
the cell's layout, so their nets keep their wires. Nets that the repair
touches are timed with the placement wire model (``est::set_parasitics_src
placement``) until the final extraction, while every other net keeps its
extracted parasitics.

Margins
-------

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
----------------------------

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
----------------

The detailed routing of the ECO did not finish. Pin access took 9 minutes
12 seconds at 6.1 GB. The router then assigned tracks to 1.08 million
wires, the same count as the route stage of the second full pass, and in
the first two minutes of its first iteration it grew to 16.5 GB and was
still growing, so we stopped it. The route stage held about 42 GB for the
same work, far above the 8 GB this test could use. So the router does not
route only the changed nets. It works through the whole block again, and
the stage must be given the route stage's time and memory.

What failed or went unchecked
-----------------------------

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
