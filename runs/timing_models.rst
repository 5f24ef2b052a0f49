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

We ran the new comparison once by hand on release 1.0's function model at
SS, loaded as both ``-max`` and ``-min``, against the block figures of the
same read-back. It fails on 1,166 figures of 1,166 compared. Excerpt::

    model_func_ss: liberty: [WARNING STA-1140] .../pebble_ulfe_func_ss_early.lib line 1, library pebble_ulfe_func_ss already exists.
    func ss: setup m_axis_tready core_clk rise rise model ... ps, 34.274 ps optimistic
    func ss: early m_axis_tdata[47] core_clk rise fall ... 62.786 ps optimistic
    func ss: setup core_rst_n core_clk rise fall ... 9142.613 ps optimistic

RESULTS_TABLE

Run times
---------

RUN_TIMES

Not checked
-----------

OPEN_ITEMS
