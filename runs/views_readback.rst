Hand-off views read back
========================

We rebuilt the hand-off views from the routed database of the second full
pass (flow of 56dddb4) with the view scripts of commit 52e1dcf, and read
them back with ``make views-check``. The database was a copy of that run's
build folder, so the view sessions were started by hand with the Makefile's
commands, at 4 threads, and ``make views`` then only copied the results.
The nine sessions took 20 minutes together (2.7 minutes for a function
model, which extracts the parasitics, 1.8 for a shift model, 3 for an SDC)
and the read-back 6 minutes.

Causes and fixes
----------------

The models of the second full pass had no wires. ``flow/views.tcl`` ran
``extract_parasitics`` and wrote the SPEF, but the timer only sees
parasitics that are read, so the models were timed on pin capacitance
alone. Each session now reads its SPEF back before it writes the model.

The models then still matched no bus bit at the top. ``write_timing_model``
writes the database's names of the split ports, with escaped brackets
(``pin("m_axis_tdata\[0\]")``), and OpenSTA reads those as names that no
Verilog port or LEF pin has. A test top linked with 258 of 277 ports
missing (``Warning 201 ... port m_axis_tdata\[0\] not found``, and in
OpenROAD ``ORD-2001`` and ``ORD-2002`` for every bus bit). The script now
writes plain brackets into the model.

The abstract covered M8, M9 and the six implant layers with obstructions,
over the supply pins on M8 and M9. It is now written by
``flow/abstract.tcl`` with obstructions on M1 to M7 alone. The SDC views were
copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``, which need
the project's procedures and the sign-off command's ``at_mean_arrival``. Each
is now written by ``write_sdc`` after the mode's constraints are read on the
routed database, and a ``set_units`` line is added, which ``write_sdc``
leaves out. TT and the shift mode are new, and ``constraints/shift.sdc``
now leaves out its drivers for the models, as the function's constraints
already did.

================================================  =====================  ======================
view at SS                                        second full pass       now
================================================  =====================  ======================
``core_clk`` maximum clock tree path (rise)       464.3 ps               653.3 ps
``m_axis_tready`` pin capacitance                 2.34 fF                19.01 fF
``m_axis_tdata[0]`` rise at 5.76 fF               520.2 ps               664.2 ps
ports that link in a test top                     19 of 277              277 of 277
obstruction layers in the LEF                     M1 to M9, 6 implants   M1 to M7
SDC                                               project's scripts      plain, 3,396 lines
corners and modes of the models                   SS, FF; func           SS, TT, FF; func, shift
================================================  =====================  ======================

Read-back
---------

``make views-check`` passed::

    gds: pebble_ulfe 510.408 x 98.280 um at (0.000, 0.000), 199 child cells
    lef: pebble_ulfe placed at (20.016, 20.016), 510.408 x 98.280 um, 279 pins, obstructions on M1 M2 M3 M4 M5 M6 M7
    views_check: 372 s
    views_check: PASS

Both SDC views read against the netlist and the SPEF at every corner with no
warning, and ``check_setup`` found no port without a delay. The shift
models came out within 0.4 ps of the function's on every arc at SS and FF.

Each model was timed in a test top against the block's own timing of the
same path, with the SDC's clocks, drivers and loads on both sides. The
figures below are for the function at SS, in ps: the input figure is the
delay from the pin to the register less the clock's arrival there, with
setup or hold and uncertainty, and the output figure is the arrival at the
pin. *Nominal* is the block's timing with its derates taken out.

=================  ======  =======  =======  =====  =======  =====
port               path    block    model    diff   nominal  diff
=================  ======  =======  =======  =====  =======  =====
``m_axis_tready``  setup   -103.7   -147.0   -43.2  -147.6   0.7
``m_axis_tready``  hold    -459.9   -417.9   42.0   -423.3   5.5
``m_axis_tvalid``  late    809.7    780.3    -29.4  771.1    9.1
``m_axis_tvalid``  early   693.7    774.6    80.9   730.2    44.4
``reg_req``        setup   516.0    487.8    -28.2  488.1    -0.3
``reg_req``        hold    5.3      14.6     9.3    13.4     1.2
``reg_ack``        late    196.8    192.6    -4.2   187.4    5.2
``reg_ack``        early   163.9    188.6    24.6   172.6    16.0
=================  ======  =======  =======  =====  =======  =====

The largest differences of each corner, over both modes, were these. The
nominal column holds the largest difference on setup, hold and late
outputs against the timing without derates.

======  =============  =============  =================  ====================
corner  setup, block   hold, block    nominal, largest   early, block
======  =============  =============  =================  ====================
SS      -55.3          +42.0          11.1               +104.5 (scan_out[0])
TT      -43.9          +31.6          9.9                +77.1
FF      -36.0          +27.2          8.4                +60.9
======  =============  =============  =================  ====================

The models leave out the derates and give each output one arc, from its
latest path, so they are optimistic on both sides by up to the figures in
the three block columns. The check judges them against the nominal timing,
within 15 ps, and only prints the early arrivals. The Hand-off section of
the integration notes gives the chip these figures as margins and asks for
hold at the ports to be timed flat.

Broken copy
-----------

``make views-check-selftest`` copies the views with the TT SPEF removed, the
LEF pin ``scan_out[3]`` and the Liberty pin ``m_axis_tvalid`` (function, SS)
removed, the shift FF model cut in half, and a false path to
``u_no_such_register/D`` added to the function's SDC. The check failed on
each of them, and the selftest found every expected message (4 minutes 45
seconds)::

    views_check: FAIL missing view pebble_ulfe_tt.spef
    views_check: FAIL lef: port scan_out[3] of the netlist has no pin
    views_check: FAIL block_func_ss: sdc: [WARNING STA-0363] pin 'u_no_such_register/D' not found.
    views_check: FAIL model_func_ss: liberty: [WARNING ORD-2001] LEF macro pebble_ulfe pin m_axis_tvalid missing from liberty cell.
    views_check: FAIL func ss: m_axis_tvalid core_clk output max has no path in the model
    views_check: FAIL model_func_ff: exit -11, .../views_broken_check/model_func_ff.log
    views_check: FAIL model_shift_ff: liberty: [ERROR STA-1866] .../pebble_ulfe_shift_ff.lib line 2968, unterminated string constant
    views_check: FAIL

The TT sessions were left out for the missing SPEF. The function FF and the
shift SS model sessions crashed (signal 11 in OpenROAD's Verilog reader),
because their Liberty has a ``scan_out[3]`` that the broken LEF lacks. The
check counts a crash as a failure. A chip flow in OpenROAD needs the LEF and
the Liberty of the same block to agree pin for pin for the same reason.

Pin access
----------

A routing trial in the check's test floorplan (``place_pins`` on M4 and M5,
``global_route``, ``detailed_route`` of 5 iterations, 4 threads) stopped in
pin access::

    [ERROR DRT-0073] No access point for u_block/core_clk (pebble_ulfe).

The same LEF without obstructions routed all 277 nets in a minute, with 345
violations left after 5 iterations, which we did not examine. Obstructions
with a notch one track wide around each pin, on the pin's own layer, still
gave DRT-0073, and so did that LEF with M3, M5, M6 or M7 taken out, alone
or in pairs. Only with obstructions on M4 alone did the router reach the
pins (273 violations). The pins of this database stand upright on M4 at the
west and east edges (0.048 x 0.384 um), and the flow has since redrawn them
along the layer. The trial must be repeated on the next routed database
before the abstract goes to a chip that OpenROAD routes. It is not part of
``make views-check``.

Unchecked
---------

Pin access is judged by the check only by the pins' layers and their place
at the edge, as the trial above is not part of it. The GDS is checked for its top
cell and outline, not against the database. The three SPEF files are read by
the check but hold the same parasitics, since the kit has one set of
extraction rules. Only four ports of each mode are compared, none of them a
lane input, whose arcs are taken on both clock edges.

Correction
----------

The pin-access failure above came from the trial, not from the pins. The
trial placed the block at (20, 20) um, off the 0.048 um grid on which the
abstract's pins meet the test top's M4 and M5 tracks, and OpenROAD finds no
access point to a pin off its track by even 1 nm. On that grid the abstract
of release 1.0 routes clean (run record *Routing trial of the LEF
abstract*). The comparison of four ports against the timing without derates
has since been replaced by a comparison of every port against the block's
own sign-off timing (run record *Timing models bounded by the block's
timing*).
