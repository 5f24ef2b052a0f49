===========================
Power recovery, release 1.3
===========================

Release 1.3 lowers the block's power at the same function, outline and
timing. We measured where release 1.2's power goes with ``make
power-report`` (``scripts/power_report.py``), which reads a sign-off power
run and ties its figures out to that run's ``report.json``, gave the
registers that load rarely gates of their own, and judged the result with
sign-off's power check on a routed candidate.

Where the power goes in release 1.2
===================================

Every figure below comes from the sign-off run of the release 1.2 run
(commit 9115bab, RTL of f005495): its power check at TT with the bench's
``workload`` activity (``build/signoff/pebble_ulfe/power/instances.tsv``
and ``activity/activity.tcl``), read by ``make power-report
POWER_DIR=.../build/signoff/pebble_ulfe FLOW_DIR=.../build/flow`` on that
run's build folder, which it does not change. The script took about 10 s.

Sign-off's ``power_mw`` is not the sum of the instance table. The table
holds every leaf instance with its Liberty power, the 22 macros included,
and sums to 56.521 mW; sign-off then adds the specification's stated macro
power, the ``[power] macro_mw`` of ``signoff/pebble_ulfe.limits.toml``
(17 x 1.2 + 4 x 2.0 + 1 x 3.0 = 31.4 mW), to the macros. So the block's
87.921 mW are 20.835 mW of standard cells, 35.685 mW of the macros' Liberty
power and 31.400 mW of stated macro power (figures to 0.001 mW; each sum
holds to that rounding), and sign-off's ``macro_power_mw`` of 67.085 mW is
35.685 + 31.4. Sign-off's clock, sequential and combinational groups
(5.084, 8.376 and 7.375 mW) are the standard cells alone and add up to
their 20.835 mW; its internal, switching and leakage figures (45.706,
7.727 and 3.087 mW) are the whole instance table, macros' Liberty power
included.

What dominates
--------------

All figures in this section are of the release 1.2 run (9115bab).

- The macros hold 67.085 of the block's 87.921 mW (76%) as sign-off counts
  them, 35.685 mW by their Liberty views and 31.4 mW stated; the user
  buffers' 16 macros alone take 27.118 mW of the Liberty part. The standard
  cells take 20.835 mW.
- Of the standard cells, the flops take 8.376 mW (40%), 7.714 mW of it
  internal, most of which their clock pins draw on every edge that reaches
  them. 88.0% of the flop clock edges that arrive load no new value. The
  tracker's flops (2.770 mW) are the largest part: its one RTL gate
  (``u_tracker.u_gate.u_icg``, 26 cells at the taps) lets the clock
  through to all 5,306 of them at an enable duty of 0.369, while they load
  a new value on 2.0% of their edges (the correlator's 2,524 flops on 3.9%,
  the CORDIC's, loop's and pilot's and the tracker's own on under 1%). The
  resampler (1.984 mW of flops, 79.5% of edges idle, its gate open 0.549)
  and the filterbank (1.530 mW, 66.0%, 0.531) follow.
- The clock network takes 5.084 mW (24%). Its 1,080 leaf buffers take
  2.939 mW, 1.904 mW of it switching (the flops' clock pins and the leaf
  wires); the pad buffers above them 0.784 mW, trunk and taps 0.579 mW and
  the 208 gate cells 0.378 mW. The gates sit at the taps, so the pad and
  leaf buffers toggle only while their gate is open; their power follows
  the same coarse enables as the flops'.
- Combinational logic takes 5.327 mW (26%), most in the filterbank
  (1.913), the resampler (1.334), the correlator (0.961) and the NCO
  (0.638).
- Repair buffers take 2.048 mW (10%), three quarters of it switching. The
  8,600 ``placeN`` buffers of timing-driven global placement's rebuffering
  take 1.785 mW of it, the 1,392 hold buffers 0.127 mW and the 333 wire
  buffers 0.086 mW. By the unit that drives them, the filterbank's take
  0.776 mW, the correlator's 0.417 mW and the resampler's 0.301 mW.
- Leakage of the standard cells is 0.252 mW (1.2% of their power); the
  14,102 SLVT cells (12.6% of them) leak 0.189 mW of it. The macros' Liberty
  leakage is 2.836 mW, 0.129 mW each.

By unit, the tracker's standard cells take the most (6.099 mW, 3.498 mW of
it in the correlator), then the filterbank (4.875), the resampler (4.688)
and the NCO (1.578). The largest single cause is the clock reaching flops
that do not change: a gate whose enable covers a whole unit (tracker,
resampler, filterbank, NCO, user buffers) clocks every flop of it whenever
any part of it works.

Block total
-----------


.. table:: mW at TT, workload activity

   =========================================  ======  ========  =========  =======
   part                                        total  internal  switching  leakage
   =========================================  ======  ========  =========  =======
   standard cells (111,519 instances)         20.835    12.964      7.620    0.252
   macros, their Liberty (22 instances)       35.685    32.742      0.108    2.836
   instance total (instances.tsv)             56.521    45.706      7.727    3.087
   macros, stated (17 x 1.2 + 4 x 2 + 1 x 3)  31.400
   macros as sign-off counts them             67.085
   block total                                87.921
   =========================================  ======  ========  =========  =======

- power_mw: 87.921 here, 87.921 in report.json, ties out
- macro_power_mw: 67.085 here, 67.085 in report.json, ties out
- internal_power_mw: 45.706 here, 45.706 in report.json, ties out
- switching_power_mw: 7.727 here, 7.727 in report.json, ties out
- leakage_power_mw: 3.087 here, 3.087 in report.json, ties out
- clock+sequential+combinational: 20.835 here, 20.835 in report.json, ties out

Standard cells by unit and group
--------------------------------


.. table:: mW at TT, workload activity; total of the three kinds

   ======================  =====  =============  =============  ==========  ==========  ======
   unit                    flops  clock network  combinational  repair buf  std. cells  macros
   ======================  =====  =============  =============  ==========  ==========  ======
   u_farrow                1.984          1.070          1.334       0.301       4.688   0.000
   u_pfb                   1.530          0.656          1.913       0.776       4.875   1.775
   u_tracker (all)         2.770          1.789          1.080       0.460       6.099   4.989
   u_tracker.u_correlator  1.368          0.752          0.961       0.417       3.498   0.000
   u_tracker.u_cordic      0.200          0.136          0.045       0.006       0.387   0.000
   u_tracker.u_loop        0.335          0.208          0.050       0.014       0.607   0.000
   u_tracker.u_pilot       0.290          0.238          0.020       0.019       0.566   4.989
   u_tracker, own          0.577          0.455          0.004       0.004       1.041   0.000
   u_nco                   0.504          0.269          0.638       0.167       1.578   1.804
   u_ubuf                  0.333          0.459          0.092       0.199       1.083  27.118
   u_axis_out              0.187          0.130          0.039       0.033       0.389   0.000
   u_input_sched           0.200          0.116          0.076       0.066       0.459   0.000
   u_lane0                 0.137          0.099          0.037       0.004       0.277   0.000
   u_lane1                 0.135          0.105          0.034       0.006       0.279   0.000
   u_lane2                 0.134          0.099          0.034       0.007       0.274   0.000
   u_lane3                 0.134          0.102          0.033       0.007       0.275   0.000
   u_csr                   0.157          0.093          0.002       0.007       0.258   0.000
   u_reg_bridge            0.065          0.043          0.001       0.001       0.110   0.000
   u_lane_control          0.107          0.051          0.013       0.000       0.170   0.000
   top                     0.003          0.003          0.001       0.013       0.020   0.000
   total                   8.376          5.084          5.327       2.048      20.835  35.685
   ======================  =====  =============  =============  ==========  ==========  ======

The line ``u_tracker (all)`` holds its sub-units, which are listed under it.
The groups: flops are the register cells (their clock pins draw most of
their internal power); the clock network is every clock gate and every
buffer on the clock nets, each buffer's power split over the units by the
register and macro clock pins it reaches; repair buffers are those that the
flow added (``placeN``, ``rebufferN``, ``holdN``, ``wireN``, ``load_slewN``,
``inputN``, ``outputN``), each with the unit of the cell that drives it. The
flops column equals sign-off's sequential group, the clock network its clock
group, and combinational logic with repair buffers its combinational group.

Standard cells by unit, group and kind
--------------------------------------


.. table:: mW at TT: internal / switching / leakage

   ======================  =====================  =====================  =====================  =====================
   unit                                    flops          clock network          combinational         repair buffers
   ======================  =====================  =====================  =====================  =====================
   u_farrow                1.781 / 0.192 / 0.011  0.408 / 0.652 / 0.010  0.718 / 0.592 / 0.025  0.074 / 0.225 / 0.003
   u_pfb                   1.261 / 0.263 / 0.006  0.263 / 0.385 / 0.008  1.034 / 0.874 / 0.005  0.193 / 0.581 / 0.002
   u_tracker (all)         2.709 / 0.045 / 0.015  0.664 / 1.115 / 0.011  0.548 / 0.443 / 0.088  0.103 / 0.343 / 0.014
   u_tracker.u_correlator  1.317 / 0.043 / 0.007  0.264 / 0.484 / 0.004  0.516 / 0.414 / 0.031  0.094 / 0.318 / 0.005
   u_tracker.u_cordic      0.199 / 0.000 / 0.001  0.049 / 0.086 / 0.001  0.003 / 0.003 / 0.038  0.001 / 0.001 / 0.004
   u_tracker.u_loop        0.332 / 0.001 / 0.002  0.076 / 0.131 / 0.001  0.018 / 0.017 / 0.014  0.003 / 0.009 / 0.003
   u_tracker.u_pilot       0.287 / 0.001 / 0.002  0.089 / 0.148 / 0.001  0.009 / 0.008 / 0.002  0.004 / 0.013 / 0.001
   u_tracker, own          0.573 / 0.000 / 0.003  0.186 / 0.265 / 0.003  0.001 / 0.001 / 0.002  0.000 / 0.002 / 0.001
   u_nco                   0.459 / 0.043 / 0.001  0.091 / 0.178 / 0.001  0.342 / 0.286 / 0.011  0.033 / 0.132 / 0.001
   u_ubuf                  0.326 / 0.006 / 0.001  0.165 / 0.293 / 0.002  0.034 / 0.056 / 0.003  0.034 / 0.164 / 0.001
   u_axis_out              0.181 / 0.005 / 0.002  0.049 / 0.079 / 0.002  0.018 / 0.020 / 0.001  0.010 / 0.023 / 0.001
   u_input_sched           0.191 / 0.008 / 0.000  0.042 / 0.074 / 0.000  0.040 / 0.036 / 0.001  0.010 / 0.056 / 0.000
   u_lane0                 0.122 / 0.014 / 0.001  0.060 / 0.035 / 0.004  0.011 / 0.026 / 0.000  0.002 / 0.002 / 0.000
   u_lane1                 0.122 / 0.012 / 0.001  0.061 / 0.039 / 0.004  0.010 / 0.024 / 0.000  0.002 / 0.004 / 0.000
   u_lane2                 0.122 / 0.011 / 0.001  0.060 / 0.035 / 0.004  0.010 / 0.024 / 0.000  0.002 / 0.004 / 0.000
   u_lane3                 0.122 / 0.011 / 0.001  0.061 / 0.036 / 0.004  0.009 / 0.024 / 0.000  0.002 / 0.004 / 0.000
   u_csr                   0.156 / 0.000 / 0.000  0.031 / 0.061 / 0.000  0.001 / 0.001 / 0.000  0.002 / 0.004 / 0.001
   u_reg_bridge            0.064 / 0.000 / 0.000  0.019 / 0.024 / 0.000  0.000 / 0.000 / 0.000  0.000 / 0.001 / 0.000
   u_lane_control          0.095 / 0.011 / 0.000  0.018 / 0.033 / 0.000  0.008 / 0.005 / 0.000  0.000 / 0.000 / 0.000
   top                     0.003 / 0.000 / 0.000  0.002 / 0.001 / 0.000  0.000 / 0.000 / 0.001  0.005 / 0.006 / 0.002
   total                   7.714 / 0.621 / 0.042  1.994 / 3.039 / 0.051  2.783 / 2.410 / 0.135  0.473 / 1.551 / 0.024
   ======================  =====================  =====================  =====================  =====================

Clock network by stage
----------------------


.. table:: mW at TT

   =========================================  =====  ========  =========  =======  =====
   stage                                      cells  internal  switching  leakage  total
   =========================================  =====  ========  =========  =======  =====
   core_clk_leaf_*                             1080     1.013      1.904    0.021  2.939
   core_clk_pad_*                               242     0.244      0.536    0.005  0.784
   clock gates (ICG)                            208     0.209      0.160    0.009  0.378
   clkbuf_* (lane, register and gated trees)    221     0.211      0.134    0.015  0.360
   core_clk_tap_*                                16     0.146      0.167    0.000  0.313
   core_clk_trunk_*                              16     0.143      0.123    0.000  0.266
   delaybuf_*                                     8     0.029      0.014    0.000  0.044
   clock network                               1791     1.994      3.039    0.051  5.084
   =========================================  =====  ========  =========  =======  =====

Sign-off's own clock group (clock_power_mw) is 5.084 mW.

Leakage by threshold flavour
----------------------------


.. table:: mW at TT

   =======  =======  =======  ======  ===========
   flavour    cells  leakage   share  uW per cell
   =======  =======  =======  ======  ===========
   SL        14,102    0.189   74.9%       0.0134
   L         24,596    0.056   22.2%       0.0023
   R         72,821    0.007    2.9%       0.0001
   all      111,519    0.252  100.0%
   =======  =======  =======  ======  ===========

Clock gates
-----------


.. table:: enable duty from activity.tcl (ENA pin; min to max over the instances); flops behind, through clock buffers

   =========================================  =====  =====  ===========  =====  ======  ===========
   RTL gate                                   gates  cells  enable duty  flops  ICG mW  other sinks
   =========================================  =====  =====  ===========  =====  ======  ===========
   u_tracker.u_gate.u_icg                         1     26        0.369   5306  0.0777     4 macros
   u_farrow.history[*].u_gate.u_icg               4     44        0.058   2048  0.0453            -
   u_farrow.u_gate.u_icg                          1     21        0.549   1584  0.1017     47 gates
   u_pfb.u_unit_gate.u_icg                        1      6        0.531    928  0.0206     1 macros
   u_nco.u_gate.u_icg                             1      4        0.549    533  0.0143     1 macros
   u_ubuf.u_gate.u_icg                            1      6        0.516    443  0.0209    16 macros
   u_pfb.g_coef[*].u_gate.u_icg                  24     24        0.002    384  0.0173            -
   u_axis_out.u_gate.u_icg                        1      5        0.363    280  0.0171     10 gates
   u_axis_out.entry[*].slice[*].u_gate.u_icg      8     10        0.029    272  0.0062            -
   u_lane0.g_entry[*].u_gate.u_icg                8      8        0.033    264  0.0029            -
   u_lane1.g_entry[*].u_gate.u_icg                8      8        0.033    264  0.0031            -
   u_lane2.g_entry[*].u_gate.u_icg                8      8        0.033    264  0.0029            -
   u_lane3.g_entry[*].u_gate.u_icg                8      8        0.033    264  0.0030            -
   u_pfb.u_history_gate.u_icg                     1      1        0.233    160  0.0021            -
   u_pfb.g_antenna[*].u_even_i_gate.u_icg         4      4        0.030    136  0.0036            -
   u_pfb.g_antenna[*].u_even_q_gate.u_icg         4      4        0.030    136  0.0037            -
   u_farrow.u_taps_gate.u_icg                     1      3        0.231    128  0.0090            -
   u_pfb.u_coef_gate.u_icg                        1      2        0.233     96  0.0041            -
   u_pfb.u_block_q_gate.u_icg                     1      3        0.233     64  0.0060            -
   u_pfb.u_block_i_gate.u_icg                     1      3        0.233     64  0.0058            -
   u_pfb.g_antenna[*].u_odd_i_gate.u_icg          4      4        0.016     64  0.0032            -
   u_pfb.g_antenna[*].u_odd_q_gate.u_icg          4      4        0.016     64  0.0033            -
   u_pfb.u_input_gate.u_icg                       1      1        0.233     37  0.0019            -
   u_input_sched.u_sample_gate.u_icg              1      1        0.233     36  0.0020            -
   =========================================  =====  =====  ===========  =====  ======  ===========

208 gate instances of 97 RTL gates hold 13,819 of the 14,677 flops behind them.

``gates`` counts the RTL gates behind a line (generate indices as
``[*]``), ``cells`` the gate cells that the clock tree made of them. The
duty is that of the gate's ``ENA`` pin in ``activity.tcl``. Flops are
counted through clock buffers up to the next gate: the 2,048 flops of the
resampler's four history gates sit behind the resampler's own gate too,
which is why that gate lists 47 gates (44 history and 3 tap gate cells)
as other sinks. ``make power-report`` prints every gate instance as well.

Flop clock edges that load no new value
---------------------------------------


.. table:: 1 - (QN toggles) / (CLK active edges), summed over the unit's flops; edges per second = CLK toggle rate / 2

   ======================  =====  =============  ===========  =========  ========
   unit                    flops  clock edges/s  Q toggles/s  no change  flops mW
   ======================  =====  =============  ===========  =========  ========
   u_farrow                 3761      1.146e+12    2.352e+11      79.5%     1.984
   u_pfb                    2133      6.774e+11    2.302e+11      66.0%     1.530
   u_tracker (all)          5306      2.205e+12    4.431e+10      98.0%     2.770
   u_tracker.u_correlator   2524      1.049e+12    4.127e+10      96.1%     1.368
   u_tracker.u_cordic        404      1.679e+11    1.857e+08      99.9%     0.200
   u_tracker.u_loop          657       2.73e+11    1.513e+09      99.4%     0.335
   u_tracker.u_pilot         571      2.373e+11    9.385e+08      99.6%     0.290
   u_tracker, own           1150      4.779e+11     3.98e+08      99.9%     0.577
   u_nco                     533      3.291e+11     4.19e+10      87.3%     0.504
   u_ubuf                    443       2.57e+11    6.122e+09      97.6%     0.333
   u_axis_out                552      1.231e+11    9.069e+09      92.6%     0.187
   u_input_sched             160      1.489e+11    1.088e+10      92.7%     0.200
   u_lane0                   370      5.637e+10    1.335e+10      76.3%     0.137
   u_lane1                   370      5.637e+10    1.335e+10      76.3%     0.135
   u_lane2                   370      5.637e+10    1.334e+10      76.3%     0.134
   u_lane3                   370      5.637e+10    1.334e+10      76.3%     0.134
   u_csr                     114      1.282e+11    1.226e+08      99.9%     0.157
   u_reg_bridge              133      5.225e+10    2.584e+08      99.5%     0.065
   u_lane_control             60       6.75e+10    9.477e+09      86.0%     0.107
   top                         2       2.25e+09    6.246e+04     100.0%     0.003
   all                     14677      5.362e+12     6.41e+11      88.0%     8.376
   ======================  =====  =============  ===========  =========  ========

A flop's clock edge loads no new value when its output does not change;
the share is 1 - (``QN`` toggles) / (``CLK`` toggles / 2) summed over the
unit's flops (ASAP7's scan flops have ``QN`` only; the lane capture flops
on the falling edge are counted the same way).

How the cells were attributed
-----------------------------

Unnamed synthesis cells go to units by their number ranges (as
``scripts/unit_cells.tcl``); 44,643 unnamed tracker cells went to the sub-
unit whose register, gate enable or macro input they reach first; clock
buffers are split over units by the register and macro clock pins they
reach; repair, hold and port buffers go to the unit of the cell that drives
them. No standard cell was left unattributed (the script allows 0.1% of the
standard cells' power).


Sign-off's power check before routing
=====================================

Can sign-off's ``power`` check judge the placed or clock-tree database, so
that power could be watched before routing? It was run on the clock-tree
database of the release 1.2 run (9115bab, ``4_cts.odb``) from a scratch
copy of the project (``git archive`` of this branch) with an empty
``build/`` of its own, so that nothing of the release's build folder was
written. The scratch copy's ``signoff/pebble_ulfe.toml`` took its paths
from ``[vars]``::

    [vars]
    results = "build/flow/results"
    database = "build/flow/results/6_final.odb"

    [files]
    synth = "$results/1_synth.v"
    odb = "$database"
    gds = "$results/6_final.gds"

and ran, at two threads::

    signoff run signoff/pebble_ulfe.toml --only power -j 2 -v \
      -D results=/var/cache/pebble_ulfe/clean12b/build/flow/results \
      -D database=/var/cache/pebble_ulfe/clean12b/build/flow/results/4_cts.odb

``signoff validate`` accepts the ``[vars]`` entries in ``[files]``, and
``-D`` overrides them: the database that the check exported
(``layout/final.odb``) is byte for byte the release run's ``4_cts.odb``.

The check failed after 388 s (6 min 30 s for the whole command):
``ERROR power 0 of 1 items passed``, "extraction found no routed net". It
exported the database, built the workload's gate-level simulation of the
clock-tree netlist and ran it (it wrote the activity of 396,472 pins), and
then extracted the parasitics with OpenRCX, which found nothing to extract
on any of the 111,938 nets (``RCX-0107``) and wrote no SPEF. The check
gives no figure: it has no estimate for wires without routes, and neither
a placed nor a clock-tree database can be judged by it.

So a committed ``[vars]`` entry for the database path would let ``make``
hand the check another database (``make signoff SIGNOFF_ARGS="--only power
-D database=..."``), but ``make signoff`` first builds the views, that is
the whole flow to GDS, and on ``4_cts.odb`` the check would fail all the
same. Power before routing needs a script of the project's own. One was tried:
it wrote the clock-tree database's netlist, built the testbench around it
in Verilator with SAIF tracing, and was to read the SAIF into OpenROAD with
wires estimated from the placement. The traced gate-level workload ran at
about 2.7 ns of simulated time a second (6.2 us after 21 minutes, against
64 us for the whole run), because the tracer visits every internal wire of
every cell model at each step, so it was stopped and not kept. Each change
below was therefore judged on a routed candidate with sign-off's own power
check, which takes about 16 minutes on a routed database.

Recovery
========

The tables above point at the clock edges. Of the 8.376 mW that the flops
draw, 7.714 mW is internal power, nearly all of it their clock pins, and 88%
of the edges that reach a flop load no new value. The tracker's single gate
opens for every sample (duty 0.369) and clocks 5,306 flops that load on 2%
of those edges, and the leaf buffers behind it switch as often. Leakage is
0.252 mW of the 20.835 mW, so a threshold recovery can gain at most about
0.2 mW, and the repair after global routing inserts about a hundred
buffers for its 20% slew and load margins (102 in the release 1.2 run),
while the 8,610 placement buffers that take 1.785 mW come from the
timing-driven placement's rebuffering. Neither was changed.

We gave each register bank that loads in a few cycles of a window or an
instant a gate of its own behind its unit's gate (commit 03fbf4b, the
specification's Clock gating lists them). A review of the first form
(design review rows W1 and W2) took back the gates whose enables come
late: the NCO's phases, the drop counters and the pilot tags (018bbfa).
Gating the macros' clocks was not tried. The kit's macro models charge the
same energy at every edge whatever the enable, so such a saving would be
the model's, and it would count nothing here.

Candidate A
-----------

Candidate A is the RTL of 018bbfa with the flow of 9078c6f, built from an
empty folder at 8 threads in the main checkout (not a clean clone). Its
routed database went through sign-off's power check alone
(``signoff run --only power``), and ``make power-report`` made the tables.

.. table:: standard cells at TT, workload activity, mW

   ======================  ===========  ===========  ======
   unit                    release 1.2  candidate A  change
   ======================  ===========  ===========  ======
   u_tracker.u_correlator        3.498        1.932  -1.566
   u_tracker, own                1.041        0.318  -0.723
   u_tracker.u_loop              0.607        0.077  -0.530
   u_tracker.u_cordic            0.387        0.078  -0.309
   u_tracker.u_pilot             0.566        0.464  -0.102
   u_farrow                      4.688        4.322  -0.366
   u_ubuf                        1.083        0.889  -0.194
   u_pfb                         4.875        4.868  -0.007
   u_nco                         1.578        1.604  +0.026
   other units                   2.512        2.506  -0.006
   all standard cells           20.835       17.058  -3.777
   ======================  ===========  ===========  ======

.. table:: standard cells by group, mW

   ==============  ===========  ===========  ======
   group           release 1.2  candidate A  change
   ==============  ===========  ===========  ======
   flops                 8.376        5.853  -2.523
   clock network         5.084        3.845  -1.239
   combinational         5.327        5.150  -0.177
   repair buffers        2.048        2.210  +0.162
   ==============  ===========  ===========  ======

The standard cells fell by 18.1%, from 20.835 to 17.058 mW, and the block
from 87.921 to 84.141 mW (macros 67.083 mW in both). The gain is in the
units that were changed: the tracker gave 3.231 mW, the resampler's
settings and schedule gates 0.366 mW and the user buffers' queues 0.194 mW.
Two thirds come from the flops' clock pins and one third from the clock
network, mostly the leaf buffers (2.939 to 1.876 mW) and the pads that now
stand behind second gates (0.784 to 0.524 mW), against 0.079 mW more in
the gates themselves. The share of flop clock edges that load no new value
fell from 88.0% to 80.7%, in the tracker from 98.0% to 91.0%. The repair
buffers grew by 0.162 mW, since the candidate's timing was harder to
close (below).

Candidate A's timing did not close. After the routed repair the worst
setup at SS was -15.8 ps, on the correlator's running sums
(``differential_carry[0][11]`` to ``running_re[54]``). Two causes add up.
Synthesis mapped the running sums' 28-bit low half into a chain of five
``OR5x1`` cells, and that path had -36.6 ps at placement with ideal
clocks, where release 1.2's mapping of the same RTL had +26.1 ps. And the
path runs from bin 4 to bin 3, whose trunk branches part at
``core_clk_trunk_2``, so the trunk below that point counts with its full
derates, and the launching branch's gates and leaf are 29 ps slower than
the capturing branch's. Every cell on the path is already of the fastest
flavour, which the routed repair's threshold swaps cannot improve. A
capture clock pass in the routed repair (4cd2465) slows the leaf of such a
capturing flop by a flavour; run again on candidate A's routed database it
took the worst setup from -15.8 to -3.3 ps, with hold at +5.4 ps, where
the leaves of ``u_farrow.wake`` and of the running sums had reached RVT.
With up to six passes, and the pad or second gate above such a leaf moving
next (802166e), the stage ended at +5.8 ps of setup at SS and +5.4 ps of
hold at FF in its own session, moving 16 clock cells.

We also tried a three-part carry-select add (19, 18 and 18 bits) for the
running sums and D (dc5659f). Synthesis mapped its low part into an even
longer chain of ``OR5x1`` cells, and the path had -94.5 ps at placement with
ideal clocks, so it was taken back (874bb2d).

Sign-off run of candidate A
---------------------------

``make signoff SIGNOFF_ARGS=--record`` on candidate A with the flow of
802166e, in the main checkout's build folder (every stage built there at 8
threads, the routed repair built again with the new pass), gave **SIGNOFF
PASS** (28 checks passed, six had nothing to judge) and wrote its figures
to ``runs/signoff.csv``. It is not a release run: the checkout was not a
clean clone, and a release run compares with the record rather than
writing it. The project's own checks did not all pass (below).

.. table:: release 1.2 run (9115bab) against candidate A (802166e)

   =======================================  ===========  ===========  ==============
   figure                                   release 1.2  candidate A  release target
   =======================================  ===========  ===========  ==============
   block power at TT, workload (mW)         87.921       84.140
   standard cells (mW)                      20.835       17.057       at most 17.710
   setup at SS, sign-off (ps)               +6.53        +5.76        at least +5
   hold at FF, sign-off (ps)                +5.02        +5.36        at least +5
   core_clk insertion at SS (ps)            325.1        342.1        at most 330
   core_clk skew at SS / FF (ps)            52.8 / 34.3  57.3 / 38.0  57.3 / 35.9
   lane insertion at SS, worst (ps)         140.7        150.1        under 150
   clock slew at TT, worst (ps)             33.0         42.4         at most 60
   static IR drop, worst rail (%)           1.33         1.32         under 2.5
   cell area (um2)                          15,655.5     16,052.9
   wire length (um)                         779,347      785,943
   cells at synthesis                       105,708      105,291
   mutants, all / control (%)               90 / 95      90 / 95      85 / 70
   lines / branches covered (%)             98.2 / 97.1  98.2 / 96.9  90 / 90
   =======================================  ===========  ===========  ==============

The power and the timing margins meet the release's targets. Three clock
figures do not. The capture clock pass made the correlator's running sums
the latest pins of the tree: ``running_re[51]`` arrives at 342.1 ps at SS,
12.1 ps over the release's 330 ps (the specification's limit of 350 ps
holds), and the skew at FF rose to 38.0 ps. The pass needs the rule that
the trunk balance has: no move may take a pin past the latest arrival that
the tree had before the pass. Lane 3's clock tree, which the builder makes
and the gates do not touch, came out at 150.1 ps against the limit of 150
(``scripts/lane_offsets.tcl`` fails and stands in ``signoff/pending``);
release 1.2's was 140.7 ps, so its cause is in the new placement and not yet
found. Cell area grew 2.5%. At placement it was already 15,568 against
15,202 um2, from the timing-driven repair of the slower correlator paths.
These are the next steps before the release run, which, from a
clean clone of the commit that holds them, compares its figures with this
record.

Of the project's own checks in the same run, the clock report passed at SS,
TT and FF (against the specification's 350 ps and 80 ps), the lane check
passed at TT and FF and failed at SS on lane 3, and the MTBF (3.41e6 years),
the cell mix (12.7% SLVT), the scan shift simulation of all 13 chains and
the four-state reset simulation passed. The views read-back (``make
views-check``, 1,006 s) routed the abstract's trial without a violation, but
failed on lane 3 again: the early model puts ``rx_fclk3``'s earliest tree
path at 32.744 ps at FF where the block has 31.553 ps, 1.191 ps optimistic
against its tolerance of 1 ps, in both modes. Both lane 3 misses stand in
``signoff/pending``. The whole command took 6,135 s, from the routed repair
on, in a folder whose earlier stages were already built.

Candidate B
-----------

Candidate B keeps candidate A's RTL (018bbfa) and changes the flow at the
causes that candidate A's run showed (f8f65cf, f727195):

- Synthesis maps the tracker and the Farrow unit without ABC's ``dc2``
  rewriting. ``dc2`` had turned the Kogge-Stone carry networks of their
  wide adders into ripple chains, such as the ``OR5x1`` chain of the
  running sums above. Synthesized as its own top, the correlator's worst
  path in ABC's timing was 722 ps with the default script (target
  600 ps); with the running sums' add rewritten for two-input adders it
  was 649 ps, and 598 ps once ``dc2`` was left out as well. In the whole
  block, with the RTL as it stands, leaving ``dc2`` out took the tracker's
  worst path in ABC's timing from 766 to 626 ps and the Farrow unit's from
  653 to 600 ps, for 1.5% and 1.8% more of their area, so the RTL was not
  changed. The other units keep the default script and their netlists.
- The clock stage moves each lane's root buffer under its pin, takes a
  lane's delay buffers out while its register branch is more than 3 ps
  behind its gated branches, and keeps leaves on second-level nets of more
  than 75 um at ``BUFx4f`` or larger, unslowed (the specification's Core
  clock and Lane clocks give the figures of candidate A behind each rule).
- The routed repair's capture clock moves may not take a leaf past the
  latest leaf output at the start of the pass. On candidate A's routed
  database the pass then ended at +2.5 ps of setup instead of +5.8 ps.
- Global routing routes everything again before its timing repair (below).

A clean clone of f8f65cf ran ``make signoff SIGNOFF_ARGS=--release`` at the
pinned 8 threads and stopped after 91 minutes, in the first move of the
timing repair after global routing: ``GRT-0228`` reported a horizontal edge
beside the NCO's sine macro at usage 65535 over a limit of 3300, a count
that had gone below zero after the stage's first incremental session. Run
again on a copy of that clock-tree database, the stage stopped at the same
edge; with a full route ahead of the repair's own incremental session
(f727195) it passed, its setup repair ending at -14.0 ps on the global
routes.

A clean clone of bee6df9 (f727195 and the specification's new clock rules)
then ran ``make signoff SIGNOFF_ARGS=--release`` at 8 threads. Every stage
was built in the empty folder, from 20:24 to 22:00. Its first sign-off pass
found no locked files beside the clone's folder, so its lock check had
nothing to compare (N/A), and it was stopped after five minutes. With the
lock in place, ``make signoff SIGNOFF_ARGS=--release`` ran again in the same
clone: make rebuilt no stage, since their content stamps stood, and the
sign-off command, the own checks and the views read-back ran anew. The
verdict::

    SIGNOFF FAIL pebble_ulfe (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which compares the run's main figures
with ``runs/signoff.csv``, then candidate A's, within 2%: the cell area was
15,611 against 16,053 um2 and the wire 819,850 against 785,943 um. So this
run is not a release. ``signoff run --record`` on a copy of the same build
folder, in another clean clone of bee6df9 with the lock in place, gave
**SIGNOFF PASS** (28 checks passed) and renewed ``runs/signoff.csv`` with
candidate B's figures, which the next release run compares with.

.. table:: release 1.2 run (9115bab), candidate A (802166e) and candidate B (bee6df9)

   =======================================  ===========  ===========  ===========  ==============
   figure                                   release 1.2  candidate A  candidate B  release target
   =======================================  ===========  ===========  ===========  ==============
   block power at TT, workload (mW)         87.921       84.140       84.188
   standard cells (mW)                      20.835       17.057       17.098       at most 17.710
   setup at SS, sign-off (ps)               +6.53        +5.76        +9.61        at least +5
   hold at FF, sign-off (ps)                +5.02        +5.36        +3.72        at least +5
   core_clk insertion at SS (ps)            325.1        342.1        330.1        at most 330
   core_clk skew at SS / FF (ps)            52.8 / 34.3  57.3 / 38.0  52.1 / 30.7  57.3 / 35.9
   lane insertion at SS, worst (ps)         140.7        150.1        131.6        under 150
   cell area (um2)                          15,655.5     16,052.9     15,610.8
   wire length (um)                         779,347      785,943      819,850
   cells at synthesis                       105,708      105,291      104,659
   =======================================  ===========  ===========  ===========  ==============

The stages' own figures (setup WNS and TNS at SS, hold WNS at FF, in ps):

=================================  ========  ==========  =====
stage                              setup     TNS         hold
=================================  ========  ==========  =====
placement, ideal clocks            -13.4     -28.4       --
clock trees                        -13.3     -293.6      5.4
global route                       -14.0     -137.8      4.7
detailed route, extracted          -49.1     -2,160.4    0.2
routed repair                      +9.6      0           0.2
=================================  ========  ==========  =====

Candidate A read -36.6, -55.1, -48.5, -43.3 and -15.8 ps of setup at the
same stages. The routed repair reached +9.6 ps with data swaps alone, and
its capture clock pass had nothing to do.

The standard cells draw 17.098 mW, 17.9% under release 1.2's 20.835 mW
(target 15%), and 0.041 mW more than candidate A's.

.. table:: standard cells at TT, workload activity, mW

   ======================  ===========  ===========  ===========
   unit                    release 1.2  candidate A  candidate B
   ======================  ===========  ===========  ===========
   u_tracker.u_correlator        3.498        1.932        1.925
   u_tracker, own                1.041        0.318        0.346
   u_tracker.u_loop              0.607        0.077        0.073
   u_tracker.u_cordic            0.387        0.078        0.073
   u_tracker.u_pilot             0.566        0.464        0.461
   u_farrow                      4.688        4.322        4.307
   u_ubuf                        1.083        0.889        0.891
   u_pfb                         4.875        4.868        4.887
   u_nco                         1.578        1.604        1.618
   other units                   2.512        2.506        2.517
   all standard cells           20.835       17.058       17.098
   ======================  ===========  ===========  ===========

.. table:: standard cells by group, mW

   ==============  ===========  ===========  ===========
   group           release 1.2  candidate A  candidate B
   ==============  ===========  ===========  ===========
   flops                 8.376        5.853        5.882
   clock network         5.084        3.845        3.929
   combinational         5.327        5.150        5.260
   repair buffers        2.048        2.210        2.026
   ==============  ===========  ===========  ===========

By kind, candidate B's standard cells draw 9.990 mW internal, 6.855 mW
switching and 0.252 mW leakage (``make power-report`` on the run's build
folder, which ties out to its ``report.json``). The mapping without ``dc2``
costs 0.110 mW of combinational power and saves 0.184 mW of repair
buffers, since the repairs had less to mend; the clock network gains
0.084 mW from the stronger leaves and the lane root buffers.

Of the run's own checks, the clock report and the lane check passed at SS,
TT and FF, and the MTBF (3.48e6 years) and the cell mix (12.5% SLVT) passed.
``core_clk`` came out at 330.1 ps of insertion and 52.1 ps of skew at SS,
263.2 and 38.0 ps at TT, and 229.2 and 30.7 ps at FF, without derates; its
latest pin at SS is ``u_tracker.u_correlator.accumulator_re[162]``, behind
an entry gate of the correlator, and the earliest ``u_pfb.coef[191]``. Lane
3's insertion fell from 150.1 to 131.6 ps at SS (lanes 0 to 2: 118.1 to
121.7 ps), with its capture skew at 2.6 ps and its worst offset +12.4 ps.
The scan shift simulation of all 13 chains and the four-state reset
simulation passed. The views read-back (``make views-check``, 990 s)
passed: the abstract's routing trial routed without a violation, and the
early model of ``rx_fclk3``, candidate A's one miss, now puts the earliest
tree path at 23.358 ps at FF where the block has 24.339 ps, 0.981 ps on the
pessimistic side; the latest at SS is 0.206 ps under the block's 131.626 ps,
within the read-back's 1 ps. Both lane 3 rows left ``signoff/pending``. The
command took 1 h 36 min for the flow's stages (20:24 to 22:00) and 75 min
for the second sign-off pass with the own checks and the read-back.

Two of the release's targets are still missed, and are the next steps:

- Hold at FF is +3.72 ps at sign-off against the release's +5 ps, in both
  modes, on a shift path from ``u_tracker.u_correlator.differential_sum[0][12]``
  straight into the scan input of ``u_tracker.d_im[21]``, with no cell
  between them. The routed repair saw it at +3.7 ps. Its launch clock pass
  would have taken it to +7.5 ps by slowing ``core_clk_leaf_406``, but that
  leaf also launches the running sums, and setup at SS would have fallen
  from +9.6 to -2.8 ps, so the move was dropped; the data swaps have no cell
  to swap on such a path. The routed repair's own worst hold, +0.2 ps, is
  ``scan_en`` into the scan enables of the loop's registers, which the flow's
  constraints time and sign-off does not (its modes hold ``scan_en``
  constant). Global routing's repair leaves hold at its 5 ps margin on the
  global routes, and this path lost more than that once routed. The repair
  before routing needs more hold margin on shift paths, or the routed
  repair a hold buffer.
- ``core_clk`` insertion at SS is 330.1 ps against the release's 330 ps
  (the specification's limit is 350 ps): candidate A's 342.1 ps was the
  first attempt and this the second.

Candidate B's routed block and clock tree are
``route_candidate_b_1_3.png`` and ``clock_tree_candidate_b_1_3.png``.

Release run
-----------

The routed ECO then judged hold without the scan enable pins, moved
capturing flops in its hold pass, kept 6 ps of hold margin and trimmed the
insertion at SS by faster clock cells above the latest register (07da07b).
A clean clone of 07da07b ran ``make signoff SIGNOFF_ARGS=--release`` and
gave **SIGNOFF PASS**: standard cells 17.095 mW (-17.95%), setup +7.26 ps
at SS, hold +6.04 ps at FF, and ``core_clk`` insertion 330.2 ps at SS,
0.2 ps over the release's 330 ps after the third attempt. The record of
that run is `Release 1.3 <release_1_3.rst>`_.
