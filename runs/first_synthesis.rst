First synthesis of the full RTL
===============================

The first synthesis of every unit at full size, at the slow corner with
RVT and LVT cells, counted the cells per unit to set T, the taps per branch
of the filterbank. It ran the flow's synthesis script (``flow/synth.tcl``,
yosys with ABC mapping for 888.9 ps) on the RTL of commit 07233d9, at T = 8.

=================  ===========  ==============  ==========
unit               cells        area (um2)      planned
=================  ===========  ==============  ==========
``tracker``        45,885       5,760           12,000
``pfb`` (T = 8)    17,875       2,420           10,000
``farrow``         16,539       2,320           9,000
``nco``            6,109        774             3,000
``ubuf``           3,212        413             3,000
``axis_out``       1,951        277             1,500
``input_sched``    1,912        221             600
``lane_rx`` (4)    4,288        635             5,200
``lane_control``   194          30
``csr``            581          75              3,500 with the bridge
``reg_bridge``     514          70
top                38           5
total              99,098       13,002          about 48,000
=================  ===========  ==============  ==========

The total is twice the plan. T moves the filterbank alone, by about 2,000
cells a tap, so no T from 6 to 10 comes near 50,000 cells, and T = 6 comes
nearest. The bench cases were regenerated at T = 6 and every run passed
(commit of the change: "Filterbank at T = 6 taps per branch").

What makes the count
--------------------

The plan's estimates took a 16 x 16 multiplier at a few hundred cells. ABC's
delay mapping at 888.9 ps gives about 1,500 ASAP7 cells for one. The tracker
carries two correlator multipliers, four 27 x 14 multipliers for D, two
25 x 18 multipliers in the loop, a CORDIC unrolled into seven stages, and
1,696 flip-flops for the correlations of the current and the previous
window. The farrow holds 2,048 flip-flops of sample history and three
20 x 17 multiply-adds. These are the function, so the count stays, and the
target of about 50,000 cells is open (see the README).

Not yet checked: the count after scan insertion and placement repair, and
the count at T = 6 from this script (the placement run records it).
