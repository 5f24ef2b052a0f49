Trunk pass to global routing
============================

The flow of df6bb44 (the placed trunk for core_clk, pins along their layers
at minimum width, one tie cell per load, lane scan budgets from the mean
clock arrival) ran from the floorplan to global routing on the frozen RTL at
8 threads, to judge the trunk and the fixes before the next routed pass.

=====================  ==========  ==========  ==========  ===============================
stage                  setup WNS   setup TNS   hold WNS    notes
=====================  ==========  ==========  ==========  ===============================
placement              -12.2       -140.5      --          119 tie cells added
clock trees            -29.6       -1,691      +3.5        after hold and setup repair
global route           -224.7      -185,260    --          before repair, 0 overflow
=====================  ==========  ==========  ==========  ===============================

Slacks are in ps, setup at SS and hold at FF, from ``reports/3_place.txt``,
``4_cts.txt`` and the global-route stage's repair log (its first line, with
the global routes' parasitics). The second full pass read -312.0 ps at the
same point (``second_full_pass.rst``).

``scripts/clock_report.tcl`` on the clock-tree database with placement
parasitics::

    SS  insertion 628.4 ps at u_ubuf.user_bank[3].antenna_bank[0].u_sram.u_macro/clk
        earliest  445.4 ps, skew 183.0 ps
    FF  insertion 500.9 ps, skew 170.2 ps

The lanes pass at both corners. The core tree still misses 350 ps and
80 ps.

What failed or went unchecked
-----------------------------

The session ended during the global-route stage's setup repair, so its
result, detailed routing and the sign-off run of this flow are not recorded.
The worst endpoint before that repair was in the tracker's correlator
(``u_tracker.u_correlator.previous_im[13][10]``), no longer a macro's read
data.
