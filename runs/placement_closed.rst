Placement within the 5% bound
=============================

Placed timing at SS, with scan flops, clock gates, 5% derates and the
specification's uncertainty, now meets the bound of 5% of the period
(core_clk WNS of -44 ps or better). Three changes took the first placement's
-696.8 ps there, each found by reading the worst paths of the run before.

============================================  ========  ===========  ============  =========
run                                           commit    WNS (ps)     TNS (ps)      cells
============================================  ========  ===========  ============  =========
first placement, RVT and LVT, target 888.9    8133a9b   -696.8       -1,293,765    113,876
new synthesis settings, RTL unchanged         1272ce7   -506.0       -480,862      111,335
unit pipelines merged                         a464ac2   -144.3       -42,510       108,153
tracker bus slice                             f005495   -89.2        -1,370        105,719
setup repair in the placement stage           4e721fe   -2.8         -2.8          105,740
============================================  ========  ===========  ============  =========

Figures from ``reports/3_place.txt`` of each run, clocks ideal, parasitics
estimated from placement. The lane clocks stand at +62.3 to +97.7 ps and
``reg_clk`` at +5,341 ps in the last run.

The unit pipelines (readiness a cycle ahead and two-cycle Horner steps in the
resampler, the NCO's table read ahead, carry-save products in the filterbank
and the tracker, the tracker's registered loop and two-cycle normalization)
and the synthesis settings are in their own records. What was left at
placement was one cycle across the strip::

    u_csr.bus_addr -> u_tracker.integrator     128 endpoints   -144.3
    u_csr.bus_addr -> u_tracker.user_freq      128 endpoints   -130.9
    u_csr.bus_addr -> u_tracker.user_ratio      30 endpoints   -105.7

The csr sits at the west end with the register port, and the tracker's user
registers at the east end, about 400 um away. The tracker now registers the
bus on arrival and answers a cycle later (the specification's Unit
interfaces, Register bus). The next run's worst path was a CORDIC flop of the
smallest scan flop size driving seven loads::

    u_tracker.u_cordic.g_stage[2].y_part[7]/QN (SDFHx1)   274.1 ps slew  154.0
    place15354/Y (BUFx3)                                   123.2 ps slew  121.8
    ...
    u_tracker.u_cordic.z[3][13]                                    slack -89.2

The placement stage had electrical repair only. With ``repair_timing
-setup`` after it, 37 failing endpoints were repaired in 24 s (21 buffers,
7 cells sized up, 23 threshold swaps), and one endpoint is left at -2.8 ps::

    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 21 buffers.
    [INFO RSZ-0051] Resized 30 instances: 7 up, 0 up match, 0 down, 23 VT

The floorplan grew with the cells: core 506.1 x 94.0 um (5.39:1) at 53%
starting utilization, die 510.4 x 98.3 um, 104,922 cells at synthesis, of
which 15,675 are SLVT (14.9%).

.. image:: place_closed.png

Not checked in this run: hold (the clocks are ideal before the trees), and
the routed timing; the full pass to GDS ran on the RTL before the bus slice.
