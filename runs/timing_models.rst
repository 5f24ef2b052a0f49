Timing models bounded by the block's timing
===========================================

The timing models of release 1.0 were written by ``write_timing_model``,
and the read-back of the seventh full pass found them optimistic on both
sides, by up to 34.3 ps of setup and 61.4 ps of early output arrival at SS.
``write_timing_model`` leaves ``set_timing_derate`` out, gives each output a
single arc from its latest path and writes scalar input arcs, and the
read-back compared four ports of each mode against the block's timing with
the derates taken out. We replaced both the models and the comparison, on
the released database (``6_final.odb``, its SPEF and SDC views), with the
model sessions started by hand at 2 threads and ``scripts/views_check/run.py``
run on a copy of the release views with the new models in place.

Cause and fix
-------------

The model session no longer calls ``write_timing_model``. It reads the routed
database, one corner's libraries and SPEF and the mode's SDC view, leaves
out the SDC's port delays, drivers and uncertainties, and times the block
once for every point of the tables, with every port set at once: the slew at
each input and clock pin and the load on each output take the index values,
and each port's figures are read from its slack. Setup and hold arcs, the
latest and earliest clock-to-output and the tree paths therefore hold the
block's derates, its exceptions and its rise and fall. The late and the early
library of a mode and corner share every pin and arc, and differ in the
clock-to-output and transition tables. The SPEF is now extracted in a
session of its own (``flow/views_spef.tcl``), because the model sessions
read the SDC view, which in turn needs the slow and fast SPEF.

Three effects showed up on the way, each in the read-back:

* OpenSTA adds an output pin's capacitance to the load it drives. The first
  libraries gave the outputs the port net's capacitance, as
  ``write_timing_model`` did, and the test top then timed each output with
  its wire twice. Output pins now carry no capacitance.
* OpenSTA reduces a port net's parasitics once, with the load that the port
  has at the first timing, and keeps that reduction when ``set_load``
  changes the load. An output swept from 1 fF upwards was then 12 ps early at
  the SDC's 4 fF. The model session now keeps the SDC's loads for its first
  timing, so the sign-off load is timed as the block is, and the other load
  points carry whatever error the kept reduction leaves.
* The test top drives each model pin with the SDC's driving cell into the
  pin capacitance as one lump, where the block's timing drives the port net
  with its wire. Hold figures, which fall as the data slew grows, and setup
  figures and early outputs, which fall as the clock slew grows, came out up
  to 15.7 ps optimistic. Along those axes each table now keeps its most
  pessimistic value from the smallest slew up to its own index.

Between two index points the chip's timer interpolates linearly. The session
also times the block midway between index points, and every entry is moved
towards the pessimistic side by the largest error of the table cells around
it.

Release 1.0 against the new check
---------------------------------

We ran the new comparison once by hand, not as a selftest case, on release
1.0's function model at SS (``pebble_ulfe_func_ss.lib`` of the 1.0 views)
loaded as both ``-max`` and ``-min``, against the block figures of the
read-back below. Every one of the 1,166 figures came out optimistic, and the
second load of the same library draws a warning. Excerpt::

    views_check: FAIL model_func_ss: liberty: [WARNING STA-1140] .../pebble_ulfe_func_ss_early.lib line 1, library pebble_ulfe_func_ss already exists.
    views_check: FAIL func ss: setup m_axis_tready core_clk rise rise model 43.535 ps, block 74.805 ps, 31.270 ps optimistic
    views_check: FAIL func ss: hold rx_data3[3] rx_fclk3 fall rise model 34.464 ps, block 43.930 ps, 9.466 ps optimistic
    views_check: FAIL func ss: early m_axis_tvalid core_clk rise rise model 546.446 ps, block 483.660 ps, 62.786 ps optimistic
    views_check: FAIL func ss: early scan_out[8] rx_fclk0 rise rise model 576.516 ps, block 523.679 ps, 52.837 ps optimistic

The resets fail by up to 9.1 ns, since ``write_timing_model`` took their
``set_max_delay`` of 888.9 ps as the whole cycle of every capture clock.

Results
-------

The table gives the largest optimism and the largest pessimism of each port
group, model less block for setup, hold and late figures and block less
model for early ones, in ps. The first row of each group is release 1.0's
function model at SS, the others the new models of both modes.

RESULTS_TABLE

Run times
---------

Each model session ran at 2 threads, three side by side, on a machine shared
with other work:

=======  ======  ==================  =============
mode     corner  table points (s)    session (s)
=======  ======  ==================  =============
func     SS      433                 498
func     TT      340                 396
func     FF      450                 507
shift    SS      298                 352
shift    TT      305                 360
shift    FF      398                 457
=======  ======  ==================  =============

A session loads the database and SPEF (about a minute), finds each port's
capture edges with one path search per port, times 135 table points (the 40
index points and the midpoints between them) and writes both libraries in
about 45 s. A clock slew step costs a full timing update of about 20 s, and
a data slew or load step about a second. The SPEF session takes 50 s at one
thread and gives a SPEF equal to the release's but for its date line.

RUN_CHECK

Not checked
-----------

The output tables hold the block's timing at the SDC's 4 fF only. The other
load points were timed after ``set_load`` changed the load, and OpenSTA
keeps a port net's first parasitic reduction, so those points are nearly
flat from 1 to 8 fF and their load dependence is unchecked. Each load point
needs freshly read parasitics (a SPEF read per load, or a session per load),
which we have not tried. The integration notes ask the chip to time the
outputs at 4 fF until then.

The read-back times the test top with the SDC's drivers and loads alone, so
the slew envelope and the interpolation margins are checked at the slews
that a ``BUFx4`` driver gives, and nowhere else in the tables.

The tree paths cover every register and macro clock pin of each clock on
both edges, and come out wider than the insertion table of the integration
notes, which takes the rising edge (``core_clk`` at SS: 250.4 to 366.3 ps
against 286.7 to 346.2 ps). The read-back does not compare them.

``make views`` and ``make views-check-selftest`` were not run, because the
database was a copy of the release's and the sessions were started by hand.
The selftest's expectations are unchanged, and its broken copy now removes
a pin from the late function model at SS and cuts the late shift model at FF
in half.
