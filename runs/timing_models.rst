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
group in ps, as model less block for setup, hold and late figures and block
less model for early ones. The first row is release 1.0's function model at
SS, the others are the new models of both modes.

========  ======  ======  ================  ================  ================  ================  ==================  ==============
models    mode    corner  lanes             stream            register          scan              resets              failing
========  ======  ======  ================  ================  ================  ================  ==================  ==============
1.0       func    SS      9.47 / -1.65      62.79 / -15.39    27.00 / -2.80     52.84 / -6.98     9143 / -267         1166 of 1166
new       func    SS      0.00 / 5.49       0.02 / 4.98       0.00 / 4.37       1.03 / 16.62      0.00 / 27.05        273 of 1166
new       func    TT      0.00 / 4.02       0.00 / 3.24       0.00 / 2.44       4.06 / 11.55      0.00 / 31.93        2 of 1166
new       func    FF      0.75 / 3.34       0.33 / 2.46       0.00 / 1.52       4.26 / 7.69       0.00 / 34.14        17 of 1166
new       shift   SS      0.00 / 5.49       0.03 / 4.98       0.00 / 4.37       1.03 / 16.63      0.00 / 27.05        273 of 1166
new       shift   TT      0.00 / 4.02       0.00 / 3.24       0.00 / 2.44       4.06 / 11.55      0.00 / 31.93        2 of 1166
new       shift   FF      0.75 / 3.34       0.33 / 2.46       0.00 / 1.52       4.26 / 7.69       0.00 / 34.15        17 of 1166
========  ======  ======  ================  ================  ================  ================  ==================  ==============

Each cell gives the largest optimism, then the largest pessimism, and the
last column the figures that fail the check. The shift models time as the
function's, apart from the resets, whose one-cycle arcs take the 10 ns shift
period. The pessimism is the interpolation margin and the slew envelope, and
for the resets the clock uncertainty that the block's ``set_max_delay``
check leaves out.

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

The read-back of the copy with the new models took 584 s at 4 threads, each
block session about 90 s and each model session about 2 s. It printed::

    views_check: func ss: scan_en is unconstrained in the block and the model
    func   ss     scan      hold        26     9.250  scan_in[10] rx_fclk2 fall rise    1.028
    func   ss     stream    late       274     0.863  m_axis_tdata[49] core_clk rise fall    0.024
    func   ff     scan      hold        26     1.851  scan_in[8] rx_fclk0 fall fall    4.260
    views_check: FAIL shift ff: setup rx_strobe3 rx_fclk3 rise rise model 49.020 ps, block 49.633 ps, 0.613 ps optimistic
    views_check: 584 s
    views_check: FAIL

The check fails. The new models remain optimistic by up to 4.3 ps on the
hold of the lane scan inputs (``scan_in[8]`` and ``scan_in[9]``) at TT and
FF, 1.5 ps on the hold of ``scan_in[12]`` and 0.75 ps on lane setup at FF,
0.56 ps on early scan outputs at FF and 0.23 ps on late outputs at SS, 584
figures in all. Each of these is a port where the test top's driver, into
the pin capacitance as one lump, gives a clock or data slew on the side
that the slew envelope does not cover. They are listed as misses and left
open.

Guard band
----------

The misses above sit where the port net's resistance moves the clock or
data slew beyond the pin, which a Liberty pin cannot carry. Every setup,
hold and clock-to-output entry now carries a guard band of 5 ps towards its
pessimistic side, just over the largest miss (4.26 ps). We rebuilt the views
with the Makefile's view rules at 2 threads a session, six side by side
(``make -j 6`` of the view files on a copy of the released database, with
``-o`` on ``6_final.odb`` so that no stage ran again), and ran ``make
views-check`` on them. The model sessions took 6 to 8 minutes each and the
read-back 709 s, with the routing trial's 214 s. It passed::

    route: 554 of 554 nets routed, 80986 um, 0 violations, 214 s at 4 threads
    views_check: func ss: scan_en is unconstrained in the block and the model
    views_check: 709 s
    views_check: PASS

No figure was optimistic. The largest pessimism of each port group, in ps,
over setup, hold, late and early figures (the function; shift differs by
less than 0.01 ps but for the resets):

======  =====  ======  ========  =====  ======
corner  lanes  stream  register  scan   resets
======  =====  ======  ========  =====  ======
SS      10.5   10.0    9.4       21.6   32.1
TT      9.0    8.2     7.4       16.6   36.9
FF      8.3    7.5     6.5       12.7   39.1
======  =====  ======  ========  =====  ======

The closest figure is the hold of ``scan_in[9]``, 0.74 ps on the safe side
at FF (0.94 ps at TT, 3.97 ps at SS), from the compare files of the
read-back. The widest, apart from the resets, is 21.6 ps on the scan inputs'
setup at SS, where the slew envelope is widest.

Output load
-----------

The tables of release 1.1 held the block's clock-to-output at the SDC's
4 fF only. We timed ``m_axis_tvalid`` at SS in one session that stepped the
load from 4 to 1, 16 and 64 fF, once with ``set_load`` alone (the port net
then keeps the reduction made at the load before) and once with the output
nets' parasitics read again after it, and in sessions that had the load from
the start. Arrivals in ps:

=====  ===============  ==================  ====================
load   set_load alone   fresh session       output nets re-read
=====  ===============  ==================  ====================
1 fF   567.1            not run             558.2
16 fF  588.5            601.3               601.3
64 fF  716.4            737.2               737.2
=====  ===============  ==================  ====================

Reading the output nets' parasitics again (``flow/spef_outputs.py`` writes a
SPEF of the 184 output nets alone) makes OpenSTA reduce them at the new load,
and the figures then equal a fresh session's. Each such read makes the next
timing start over (about 17 s at SS), so re-reading at each of the 135 table
points took 50 minutes a session. The model session now times each
clock-to-output entry in two parts: the path from the clock pin to the
input of the port buffer, in the slew sweep, and the port buffer with the
port net, in a sweep of its own over the 15 load steps, each at the smallest
and the largest clock slew index, keeping the later or the earlier of the
two. Every output is driven by a port buffer, and the session fails if one
is not. On the function model at SS the composed tables lay within 0.002 ps
of those re-read at every table point (14,720 entries of each library).

The read-back now also times every output at 20 fF, between two index
points, with the block's output nets re-read at that load. On the views of
release 1.1 this failed on 132 late figures a mode at SS, up to 32.0 ps
(``m_axis_tdata[0]``), 111 at TT and 94 at FF, and passed at 4 fF::

    views_check: FAIL func@20fF ss: late m_axis_tdata[0] core_clk rise rise model 517.370 ps, block 549.398 ps, 32.028 ps optimistic
    views_check: 892 s
    views_check: FAIL

With the composed tables (rebuilt on a copy of the released database, six
sessions side by side at 2 threads, each 13 to 15 minutes beside other work,
of which 7 in the load sweep) the read-back passed in 723 s. At 20 fF the
outputs came out 5.4 to 8.3 ps on the safe side at SS at most, and none was
optimistic::

    func@20fF ss     stream    late       274     5.441  m_axis_tdata[89] core_clk rise fall    0.000
    func@20fF ss     stream    early      274     7.688  m_axis_tdata[102] core_clk rise fall    0.000
    views_check: 723 s
    views_check: PASS

Not checked
-----------

The read-back times the test top with the SDC's drivers, so the slew
envelope and the interpolation margins are checked at the slews that a
``BUFx4`` driver gives, and at output loads of 4 and 20 fF, and nowhere else
in the tables.

The tree paths cover every register and macro clock pin of each clock on
both edges, and come out wider than the insertion table of the integration
notes, which takes the rising edge (``core_clk`` at SS: 250.4 to 366.3 ps
against 286.7 to 346.2 ps). The read-back does not compare them.

``make views`` itself was not run on the copy, since its sub-make would
have rebuilt the database; its view rules were. The selftest's broken copy
now removes a pin from the late function model at SS and cuts the late shift
model at FF in half, and ``make views-check-selftest`` passed on the rebuilt
views with the guard band (4fe037a).
