Lane offsets on the routed block
================================

``scripts/lane_offsets.tcl`` replaces the lane part of the clock report. It
ran with ``make lane-offsets`` on the routed database of the second full pass
(``6_final.odb`` of the flow at 56dddb4, RTL of f005495) with the extracted
parasitics of each corner, at 2 threads, in a build folder that held copies
of that run's results. Each corner takes about two and a half minutes.

The old check compared each data and strobe path with the clock at its
capture flop, and took the lane's insertion over the ten capture flops only.
The new one reads the lane's insertion over every clock pin of the lane
(370 per lane), as the specification's lane clock limit is written for the
lane's tree. It also sets late data against the early clock and early data
against the late clock, with the constraints' 5% derates. That changed no
offset, because the worst bit of every lane is early data against the late
clock in both versions.

What it found
-------------

The offsets and the capture-flop skew are far inside their limits, but the
lane trees are not. Lane 3 misses the insertion limit at SS, and lanes 0 to 2
are within 5 ps of it::

    lane 3 (rx_fclk3)
      capture flops 58.3 to 61.2 ps, skew 2.9 ps
      lane insertion 163.6 ps over 370 clock pins, at u_lane3.fifo_data[143]/CLK, earliest 49.6 ps
      worst offset -21.9 ps at rx_data3[0] fall
      MISS: lane 3 insertion of 163.6 ps against a limit of 150 ps

    lane   insertion    capture      skew    offset  worst bit
    0          145.6       43.7       1.7     -21.3  rx_data0[1] fall
    1          149.3       43.9       0.9     -22.8  rx_data1[0] fall
    2          145.9       44.2       1.6     -23.2  rx_data2[0] fall
    3          163.6       61.2       2.9     -21.9  rx_data3[0] fall

    FAIL: 1 misses

At SS the latest pins of lanes 0, 2 and 3 are FIFO storage registers, which
sit behind the per-entry clock gates, and that of lane 1 is a register of the
nibble history (``u_lane1.history[17]``). At FF every lane passes, with
insertion from 82.3 to 95.2 ps and offsets within 13.8 ps. The cause of lane
3's extra 15 ps was not traced in this run.

================  =============  ==============  ==============
lane figure (ps)  SS, old check  SS, new check   limit
================  =============  ==============  ==============
insertion         43.7 to 61.2   145.6 to 163.6  under 150
capture skew      0.9 to 2.9     0.9 to 2.9      under 20
worst offset      23.2           23.2            within 60
================  =============  ==============  ==============

The check on a broken input
---------------------------

``make lane-offsets-selftest`` writes a copy of the routed database with
six buffers between ``rx_data1[2]`` and its rising-edge capture flop and with
lane 2's ``capture_fall[3]`` under another name, and runs the check on it at
SS. It must fail, and name both faults::

    rx_data1[2]    rise       35.6      43.4     151.3     197.2     161.6
      MISS: offset of +161.6 ps at rx_data1[2] rise against a limit of +-60 ps
      MISS: lane 2 has no capture flop capture_fall[3] for rx_data2[3]
    FAIL: 3 misses

The third miss is lane 3's insertion, as on the real database. The target
also runs the check with ``CORNER=typical``, which must stop at once. A
database or parasitics file that cannot be read stops the check the same
way.

What went unchecked
-------------------

The kit has one extraction corner, so ``6_final_slow.spef`` and
``6_final_fast.spef`` hold the same parasitics, and only the cell libraries
differ between the two corners. The figures rest on the routed layout of
56dddb4, which has neither the core clock trunk nor the later pin fixes.
