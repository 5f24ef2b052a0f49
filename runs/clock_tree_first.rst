First clock trees
=================

The first clock trees were built with ``clock_tree_synthesis`` on the placed
and stitched design of commit 8133a9b's netlist (RVT and LVT), and measured
with ``scripts/clock_report.tcl`` at the slow corner, with parasitics
estimated from placement. No timing repair ran, so only the clocks were
judged. Three runs decided how the lanes are clocked. The core tree misses
both of its limits and is open.

Lane capture flops
------------------

With the stock tree, each lane's ten capture flops sat at the leaves of the
lane's tree, about 145 ps from the pin, while the data reach them through one
port buffer in 30 to 40 ps. The second run gave the capture flops a buffer of
their own on the lane's root net, which halved the gap but kept a buffer that
the data do not have. The third run, which the flow now uses, takes the
capture flops out of the tree builder's view and hangs them on the root net
behind the port buffer, like their data::

    rx_data0[0]      rise         46.5       37.4       35.6      -10.9
    rx_data0[0]      fall         47.1       40.4       32.8      -14.3
    insertion 47.3 ps  ok
    capture-flop skew 1.0 ps  ok
    worst data-to-clock offset 20.4 ps  ok

=======================  ==============  ==============  ================
lane 0 at SS             stock tree      own buffer      root net
=======================  ==============  ==============  ================
insertion (ps)           151.7           102.2           47.3
capture-flop skew (ps)   9.2             6.4             1.0
worst offset (ps)        124.6           75.1            20.4
=======================  ==============  ==============  ================

All four lanes pass at SS in the third run (insertion 45 to 70 ps, worst
offset 21 ps). The fast corner was not measured on these runs.

Core clock
----------

The core tree runs from the west edge across the 494 um strip to about 11,700
flops behind some 40 clock gates, which the tree builder treats as sinks of
a top tree and then gives trees of their own. Its latency balancing then
strings up to 27 delay buffers on the faster branches::

    core_clk: 11762 clock pins
      insertion 770.0 ps at u_ubuf.user_bank[3].antenna_bank[3].u_sram.u_macro/clk
      earliest  469.0 ps at u_input_sched.g_write_sync[13].u_sync.q/CLK
      skew      301.0 ps

The register tree alone reaches the gates at about 230 ps, the gates add 40
to 160 ps where a repair buffer drives them over long wires, and the gated
trees add four to six levels. Cloning each clock gate for every 60 um of its
loads (49 clones) did not help, because the balancing then lifted every
branch to the deepest one (earliest 570 ps). Turning the latency insertion
off left the skew at 571 ps. Macro clock pins hung on the nearest leaf net
came 300 ps late where that leaf was 97 um away; a clock buffer next to each
macro pin, fed at the leaves' level, brought the latest pin from 971 to
770 ps.

The limits are 350 ps of insertion and 80 ps of skew. Meeting them needs a
placed trunk with shallow local trees and gates that sit with their loads;
this is open.
