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

Clock tree paths
----------------

Each model carries a ``max_clock_tree_path`` and a ``min_clock_tree_path``
on every clock pin, one table per edge over the clock pin's slew, and until
now nothing read them back. The model session writes them from the latest
and earliest arrival over every flop and macro clock pin, with the late and
the early derate, with the clock pin driven by a plain ramp. The insertion
table of the integration notes is timed with the constraints' driving cell
ahead of the pin (``BUFx4_ASAP7_75t_R``), so the two cannot be set side by
side as they stand. At SS the table of release 1.1 gives ``core_clk`` 257.8
to 359.1 ps, and the release's function model 250.2 to 353.6 ps at the slew
that the same driver gives at the pin (20.3 ps). The difference is the
driver itself, 5.4 ps into the pin, and on the early side the slew envelope,
which holds the earliest tree path at its value at 2 ps.

The read-back now times both sides with the SDC's driver on the clock port.
The block session takes, for each edge at the port, the latest and earliest
arrival over ``all_registers -clock_pins``, less the edge time. The model
session takes ``report_clock_latency -include_internal_latency`` in the test
top, which is the latency from the port to the block's pin plus the tree
path that OpenSTA looks up at the pin's slew, and reads it line by line. On
the release's views at SS::

    Clock core_clk
    rise -> rise
        min     max
      0.000   0.000 source latency
      5.449         network latency u_block/core_clk
              5.449 network latency u_block/core_clk
    250.243 353.618 internal clock latency
    ---------------
    255.692 359.067 latency

against 257.787 and 359.092 ps in the block session. OpenSTA takes both tree
paths from the library that it links, the late one. With the early model's
earliest ``core_clk`` tree path cut by 20 ps the report did not change, so
the check also parses both files and fails where their tree paths differ, or
where a table is missing or cannot be read.

Most of what is left comes from the pin. The test top's driver sees the
pin as one lump of the port net's capacitance, while the block's timing
drives the net with its wire, and this shows most on ``rx_fclk3``, whose
port net carries 12.8 fF against 2.6 to 7.4 fF on the other clocks. There
the model's latency came out up to 2.1 ps later than the block's on the
latest path, and 0.75 ps later on the earliest path at FF, where the
envelope gives least. On the other clocks the latest path lay within 0.4 ps.
We set the tolerance from these and from what the model means to give. A
latest tree path may lie 1 ps under the block's figure and 3 ps over it,
which also takes its interpolation margin (0.52 ps at most, function at SS).
An earliest tree path may lie 1 ps over and 5 ps under, since it keeps its
2 ps value and so lies up to 4.0 ps under the block's at SS.

The whole read-back of the views of the output load fix above (the seventh
pass's database) passed in 827 s, the routing trial 268 s of it, beside
other work on the machine. Its summary gives the largest difference of each
clock over both edges, for example::

    mode   corner clock       latest    model    diff edge  earliest    model    diff edge
    func   ss     core_clk   380.441  380.536   0.095 fall   275.319  272.611  -2.708 fall
    func   ff     rx_fclk3    90.373   92.452   2.079 fall    28.924   29.671   0.747 rise

The table holds these differences for the function models, model less block
in ps, latest then earliest. Shift differs from them by 0.002 ps at most.

=============  ===============  ===============  ===============
clock          SS               TT               FF
=============  ===============  ===============  ===============
``core_clk``   +0.10 / -2.71    +0.13 / -1.47    +0.14 / -0.79
``reg_clk``    +0.32 / -3.58    +0.24 / -2.03    +0.39 / -1.05
``rx_fclk0``   -0.19 / -3.35    +0.30 / -1.93    +0.38 / -0.92
``rx_fclk1``   -0.18 / -3.37    +0.23 / -1.94    +0.33 / -0.97
``rx_fclk2``   -0.21 / -3.24    +0.08 / -1.98    +0.19 / -1.02
``rx_fclk3``   +1.24 / -3.98    +1.67 / -1.42    +2.08 / +0.75
=============  ===============  ===============  ===============

On the views of release 1.1, run session by session with the same scripts,
the latest paths lay within -0.22 and +2.08 ps and the earliest within -4.01
and +0.75 ps. The block's rising-edge figures there matched the insertion
table of the notes, which comes from the same database, to its 0.1 ps
(``core_clk`` 257.787 to 359.092 ps at SS). The lane rows of that table take
each flop's own edge, and differ from the rising edge by up to 0.1 ps.

The selftest's broken copy now cuts the latest ``core_clk`` tree path of
both function models at FF by 20 ps, and the earliest ``rx_fclk2`` tree path
of the early shift model at SS by 5 ps. ``make views-check-selftest`` passed
in 443 s, and the check's log had::

    views_check: FAIL func ff: tree_max core_clk rise model 230.766 ps, block 250.673 ps, 19.907 ps optimistic
    views_check: FAIL shift ss: min_clock_tree_path rise of rx_fclk2 differs between the late and the early model

Not checked
-----------

The read-back times the test top with the SDC's drivers, so the slew
envelope and the interpolation margins are checked at the slews that a
``BUFx4`` driver gives, and at output loads of 4 and 20 fF, and nowhere else
in the tables. The tree paths, too, are read at the one slew that this
driver gives at each clock pin.

``make views`` itself was not run on the copy, since its sub-make would
have rebuilt the database; its view rules were. The selftest's broken copy
now removes a pin from the late function model at SS and cuts the late shift
model at FF in half, and ``make views-check-selftest`` passed on the rebuilt
views with the guard band (4fe037a).
