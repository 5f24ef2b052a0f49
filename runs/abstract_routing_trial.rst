Routing trial of the LEF abstract
=================================

``make views-check`` now routes the LEF abstract in a test top
(``scripts/views_check/route_trial.tcl``). Two copies stand side by side in
R0, 20 um from the die edge and from each other, and each of their 554 signal
pins is routed to a pin of the top on the same side. The 115 pins of the
edges that face each other (the scan pins of the west copy and the clock and
register pins of the east one) lead round the other copy to the far edge.
Global and detailed routing run on M2 to M7 at 4 threads, with at most 16
iterations. The trial fails on any router error, a violation left, a net
without wires, a crash or the check's time-out, and the check prints one
line of figures.

Every figure below was taken on the hand-off views of release 1.0. Their LEF
is the one that ``flow/abstract.tcl`` writes from the released
``6_final.odb``: we ran the script again on that database and got the same
file, byte for byte.

First run
---------

With the scripts of 45380fe the copies stood at (20.000, 20.000) and
(20.000 + 510.408 + 20.000, 20.000) um, and detailed routing stopped in pin
access::

    [WARNING DRT-0418] Term u_a/core_clk has no pins on routing grid
    ...
    [ERROR DRT-0073] No access point for u_b/core_clk (pebble_ulfe).
    [ERROR DRT-0073] No access point for u_a/core_clk (pebble_ulfe).
    route: 0 of 554 nets routed, 0 um, 0 violations, 8 s at 4 threads
    views_check: FAIL route: [ERROR DRT-0073] No access point for u_b/core_clk (pebble_ulfe).
    views_check: FAIL route: [ERROR DRT-0073] No access point for u_a/core_clk (pebble_ulfe).

The rest of the read-back passed in that run (322 s), with the same model
figures as the seventh full pass.

Cause
-----

The abstract's pins are as they should be. Each of the 277 signal pins is
0.024 um wide, the minimum of M4 and M5, and 0.384 um long, on the 1 nm
manufacturing grid. Each is centred on a track of the block's own grid, at
y = 0.012 + 0.048n on M4 (west and east edges) or x = 0.012 + 0.048n on M5
(south and north edges). The kit's ``make_tracks.tcl`` lays the same tracks
from the lower left corner of the test top's die, so a pin meets a track of
the top only if the block's origin is a whole multiple of 0.048 um in the
direction across the pin. At 20.000 um every pin of the west copy and the M4
pins of the east copy were 16 nm off their tracks, which puts the track
outside the pin (DRT-0418 on 392 pins). The M5 pins of the east copy, at
x = 550.408 um, were 8 nm off, so the track still crossed each pin, but
there was no access point either.

We then ran pin access alone (``pin_access`` after global routing) in a copy
of the trial, with the origins moved by hand from the grid and the abstract
changed on M4 and M5 only. The pin named is the first that DRT-0073 gave.

==================  ===============================  ======================  ======================
origin              abstract of 1.0                  notched 0.072 um round  no obstruction on M4
                                                     each pin on M4 and M5   and M5
==================  ===============================  ======================  ======================
on the grid         1,754 access points              1,754 access points     not run
y + 1 nm            DRT-0073, ``core_clk``           DRT-0073                access (805 by via)
y + 8 nm            DRT-0073, ``core_clk``           not run                 access
y - 16 nm           DRT-0418 on 230, DRT-0073        not run                 not run
x + 1 nm            DRT-0073, ``m_axis_tdata[0]``    not run                 not run
x + 8 nm            DRT-0073, ``m_axis_tdata[0]``    not run                 DRT-0073
x + 24 nm           DRT-0418 on 324, DRT-0073        not run                 not run
==================  ===============================  ======================  ======================

On the grid every pin has its access points, all planar, from outside the
block along the pin's layer. One nanometre off, none is left. The tech LEF
marks M4 and M5 ``RIGHTWAYONGRIDONLY``, so a wire along the layer must run
on a track, and the pin is exactly one wire wide. We take it that the only
wire that can reach an off-track pin covers it in part and sticks out into
the obstruction round it. With M4 and M5 free of obstructions the router
reached the M4 pins off the grid, partly by vias, but that would open the block to the
chip's wiring, and the M5 pins 8 nm off stayed unreachable even then. With
a notch of 0.040 um round each pin, access failed even on the grid. The tech LEF has
``USEMINSPACING OBS OFF``, so an obstruction counts by its real width, and
the spacing table asks 0.072 um next to metal wider than 0.024 um. This is
probably why the notch of one track failed in the trial of the second full
pass (run record *Hand-off views read back*, section Pin access).

Fix
---

The fault lay in the trial, which placed the blocks off the grid. Both
origins are now whole multiples of 0.048 um. The block is 510.408 um wide,
or 10,633.5 steps, so the east copy goes to the next whole step past 20 um,
550.464 um, and the copies stand 20.040 um apart. The integration notes now
give this placement grid (section Placement). The abstract, the flow and the
layout stay as released, with obstructions over the whole outline on M1 to
M7.

With the scripts of cafed5d on the same views::

    route: blocks at (20.016, 20.016) and (550.464, 20.016) um, R0, die 1080.888 x 138.312 um
    #macroGenAp            = 1754
    #macroValidPlanarAp    = 1754
    #macroNoAp             = 0
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 0.
    route: 554 of 554 nets routed, 80986 um, 0 violations, 200 s at 4 threads

The 68 violations after the first iteration (shorts on M4 and M5, cut
spacing on V3 and V4) were gone after the second. The whole read-back of the
views passed in the same run (``views_check: PASS``, 468 s), with the model
figures unchanged. ``make views-check`` with the scripts of 936fd06, which
take the violations from the router's last count, gave the same trial
figures in 175 s and passed in 501 s.

=================================  ==========================  ==========================
trial on the views of release 1.0  first run (45380fe)         on the grid (cafed5d)
=================================  ==========================  ==========================
origins (um)                       (20.000, 20.000),           (20.016, 20.016),
                                   (550.408, 20.000)           (550.464, 20.016)
pins off their tracks              554                         0
access points                      none (DRT-0073)             1,754, all planar
nets routed                        0 of 554                    554 of 554
wire length                                                    80,986 um
violations after detailed routing                              0
time at 4 threads                  8 s                         200 s
=================================  ==========================  ==========================

Self-test
---------

``make views-check-selftest`` could not start on the views of release 1.0.
Their LEF names bus bits with plain brackets (``PIN scan_out[3]``), and the
broken copy looked for escaped ones, so ``break_views.py`` stopped with
``nothing changed in pebble_ulfe.lef``. It now matches both (5be330e).

The broken LEF now also has ``core_clk`` 0.024 um higher, half a track off.
The trial must fail on it with DRT-0073, and it did in 7 s. The LEF session
of the check places the block with ``place_macro``, which snaps the origin so
that the pins meet their tracks, and on this pin it stops::

    [ERROR MPL-0005] Couldn't align pin u_block/core_clk from the RightWayOnGridOnly layer M4 with the track-grid.

That ended the session before it printed the missing ``scan_out[3]``, so the
session now reports an error of ``place_macro`` as a failure of its own
(9f96f9f), and the self-test wants both messages. The same snapping is why
the LEF session never met the fault of the first trial: ``place_macro`` moved
the block from (20, 20) to (20.016, 20.016). With the scripts of 9f96f9f
the self-test passed in 4 minutes.

Supplies
--------

The trial left VDD and VSS open until now. It now draws a grid of the test
top on M8 and M9 with pdngen before routing and joins both copies to it. The
grid has the blocks' own strap width (2.0 um), spacing (0.8 um) and pitch
(5.6 um), VSS first, and its offset puts the M8 stripes level with the
copies' M8 straps, whose VSS straps are centred 3.16 um and VDD straps 5.96
um above a block's origin. The M9 stripes take the same offset in x, and
``add_pdn_connect`` joins M8 to M9 with a cut pitch of 0.114 um, as in the
block's own grid.

pdngen alone joined nothing. It keeps its stripes 2 um clear of a macro and
trims each back to its last via, and it joins layers by vias, never a pin on
the stripe's own layer. On the grid alone ``check_power_grid`` found both
copies open::

    [WARNING PSM-0039] Unconnected instance u_a/VDD at location (275.182um, 69.413um).
    [WARNING PSM-0039] Unconnected instance u_b/VDD at location (805.630um, 69.413um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

A macro grid over the copies did not help. With ``add_pdn_connect`` on M8
and M9 alone it put vias between the copies' own M8 and M9 straps, which the
block already joins inside, and left both copies open. With M8 stripes of
its own at the straps' places it drew nothing (PDN-0232, then PDN-0233),
since the copies' own straps take those places.

The trial therefore draws the last piece of each join itself. Every M8
stripe of the top that is level with a copy's M8 strap of its own net is
continued at its own width up to the copy's edge and 0.04 um beyond, onto
the 0.04 um rectangle that the abstract has at each strap's end. That makes
136 joins, one at each end of the 17 VDD and 17 VSS straps of each copy.
The M9 straps are not joined. The copies stand 530.448 um apart, which is
not a whole number of pitches, so M9 stripes level with the west copy's
straps miss the east copy's by 4.048 um. ``check_power_grid`` then found
every shape of both nets connected, the copies' M9 straps among them, which
it takes as part of their pins.

On the views of the output load fix of the timing models (the seventh
pass's database, whose abstract is byte for byte that of release 1.0 and
1.1), ``make views-check`` with the scripts of 6a7ce1a gave::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    route: 554 of 554 nets routed, 80986 um, 0 violations, 268 s at 4 threads
    route: 4 of 4 supply pins on the top's grid, 136 joins to 68 M8 straps

The signal routing came out as before, with the same wire length and no
violation. The trial took longer than the 175 to 214 s of the earlier runs,
on a machine busy with other layout runs.

==============================  =====================  =====================
trial                           936fd06                6a7ce1a
==============================  =====================  =====================
supply grid of the top          none                   M8 and M9, 5.6 um
supply pins joined              none, left open        4 of 4
joins to M8 straps                                     136 (68 straps)
nets routed                     554 of 554             554 of 554
wire length                     80,986 um              80,986 um
violations                      0                      0
time at 4 threads               175 s                  268 s
==============================  =====================  =====================

The broken LEF of the self-test now also has the VDD straps on M8 moved
0.4 um north, off the top's stripes, and the trial must name a copy's VDD
as unjoined. It named both, while VSS stayed joined, and ``make
views-check-selftest`` with the scripts of 6868ef6 passed in 443 s::

    route: 2 of 4 supply pins on the top's grid, 68 joins to 68 M8 straps
    views_check: FAIL route: supply: u_a/VDD is not joined to the top's grid
    views_check: FAIL route: supply: u_b/VDD is not joined to the top's grid

Not checked
-----------

The supply grid is checked for connection and not for drop. A drop analysis
would need ``set_layer_rc`` on M8 and M9, which the platform leaves without
resistance, and currents for the copies. Joins at the copies' edges alone do
not feed the M9 straps at the points that the block's own drop analysis
takes. The M9 straps were not joined directly. Signals were routed on M2 to
M7 only, so no wire crossed the block on M8 or M9. The trial tried one
arrangement (two copies in a row, R0) with one top, and only OpenROAD's
router. The routed top, its supply grid and joins included, was not checked
with the DRC deck, and its wires were not timed. The upright pins of the
second full pass could not be routed again, because the views of the
release do not hold them.
