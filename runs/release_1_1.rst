==============================
Release 1.1: signoff --release
==============================

Release 1.1 is commit 8121676, whose message begins "Release 1.1:". It
keeps the RTL, constraints and flow up to the routed database of release
1.0. Its layout is the one its own release run built, whose detailed
routing came out slightly apart from the seventh pass's (below, and the run
record *Repeatability of the flow*). It changes the hand-off views, their
read-back (``make views-check``) and the integration notes:

- The timing models are no longer written by ``write_timing_model``, which
  left the derates out and gave each output one arc. Each mode and corner
  has a late and an early library, timed from the block itself with its
  derates at every table point, with setup and hold depending on the slew
  at the data and clock pins. The read-back compares every port in both
  modes at SS, TT and FF against the block's own sign-off timing and fails
  on any optimism. Release 1.0's models fail it on all 1,166 figures (run
  record *Timing models bounded by the block's timing*).
- The read-back routes two copies of the LEF abstract side by side in a
  test top with OpenROAD. The abstract of release 1.0 was right. The
  DRT-0073 of the earlier trial came from blocks placed off the 0.048 um
  grid on which the pins meet the chip's tracks, which the integration
  notes now give (run record *Routing trial of the LEF abstract*).
- The integration notes were read against the released database. The pin
  table and scan chain table are written from the release's abstract and
  chain file by ``make doc-tables``. The insertion table gives derated
  arrivals at SS, TT and FF, where it mixed derated and plain figures
  before, and the clock and lane checks run at TT too.

A clean clone of it in an empty folder
ran ``make signoff SIGNOFF_ARGS=--release`` at the pinned 8 threads (views
at 2 threads a session, six side by side). Every stage was built in the
empty folder, and the run took 9,560 s (16:18 to 18:57).

The sign-off command's last line::

    SIGNOFF PASS pebble_ulfe: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

``report.json`` gives the verdict PASS with ``release`` true and no check
left unrun, and the ``record`` check found the run's 16 main figures within
2% of ``runs/signoff.csv`` (the seventh pass). Every own check passed,
now with the clock report and lane offsets at TT as well, and so did the
extended views read-back::

    route: 554 of 554 nets routed, 80986 um, 0 violations, 189 s at 4 threads
    views_check: 826 s
    views_check: PASS

The synthesis netlist, the scan chain files and the reports of placement,
the clock trees and global routing came out byte for byte as in the seventh
pass. Detailed routing did not: from the same global route it left
782,917 um of wire and 1,132,653 vias, against 782,905 um and 1,132,904,
and the routed ECO then chose different threshold swaps. The figures below
are this run's.

==================================  ================  ================
figure                              seventh pass      release 1.1
==================================  ================  ================
setup slack, SS                     +5.00 ps          +5.90 ps
hold slack, FF                      +4.46 ps          +3.59 ps
clock slew, TT                      35.9 ps           35.5 ps
``core_clk`` insertion and skew,    346.2, 59.5 ps    342.0, 57.3 ps
SS, without derates
lane insertion, SS, at most         139.7 ps          140.7 ps
worst lane offset, SS               -22.7 ps          -22.7 ps
synchronizer MTBF                   3.3e6 years       3.4e6 years
power, TT workload                  87.96 mW          87.96 mW
IR drop, VSS                        1.33%             1.33%
cells without buffers and ties      98,738            98,738
==================================  ================  ================

Views read-back
---------------

The trial routed all 554 signal pins of two copies of the abstract, placed
on the 0.048 um grid, with no violation. The models of both modes were
compared with the block's own sign-off timing on every port at SS, TT and
FF, and none was optimistic. Largest pessimism of each port group, in ps,
function (shift within 0.01 ps but for the resets):

======  =====  ======  ========  =====  ======
corner  lanes  stream  register  scan   resets
======  =====  ======  ========  =====  ======
SS      10.5   10.0    9.4       21.3   32.0
TT      9.0    8.2     7.4       16.2   36.9
FF      8.3    7.5     6.5       12.5   39.1
======  =====  ======  ========  =====  ======

The closest figure was again the hold of ``scan_in[9]``, 1.06 ps on the safe
side at FF.

Open in the release
-------------------

The release's models hold the block's clock-to-output at the SDC's 4 fF only
and are nearly flat in the load, which its notes state. The read-back of
this release compared outputs at 4 fF only. The flow on main after the
release times every load point, and its read-back, which also times the
outputs at 20 fF, fails on this release's views by up to 32.0 ps (run
record *Timing models bounded by the block's timing*, section Output load).
The models' clock tree paths are not compared with the insertion table, and
the trial leaves the supplies open.

Not applicable, as the command reports: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no planted fault is listed). The routed picture of this run is
``route_release_1_1.png``.

Correction
----------

The comparison with the seventh pass above was made on the stage reports
only. The global-route databases of the two runs are not equal: they differ
in the stored order of the pins and guides of one net that the repair after
global routing adds (``net21311``), which was the only difference in what
detailed routing read (``runs/repeatability.rst``).
