Core clock tree rebuild
=======================

The clock stage was rebuilt on the scan-stitched placement of the current
flow (``3_3_scan.odb`` of the trunk pass). ``core_clk`` still enters on the
west edge and runs as an H-tree of repeaters to the middles of eight bins.
Below the taps, every register and macro clock pin is now exactly three
cells down (two gate levels and a leaf buffer), and the tree has no delay
buffers for balance. The other clocks, the lane capture flops, the repair
steps and the reports are as before.

Cause
-----

The routed block read 721.1 ps of insertion and 272.3 ps of skew at SS, and
the trunk 624.7 and 182.5 ps at its clock stage. Three things made up those
figures.

* The clock report took the skew between late (1.05) and early (0.95)
  derated arrivals and estimated every clock wire at the platform's
  51 ohm/um, while the trunk is meant for M6 and M7.
* Each bin's gates hung at the far ends of one unbuffered tap net (82 fF in
  bin 2, 114 ps at one gate), and early groups were then delayed by strings
  of buffers that were tuned on yet another wire model (M5).
* Gates at the centroid of their loads gave branches of very different
  depth and load, and macros sat on gate clones at their pins, a level above
  the registers.

Fix
---

The clock report now measures the target as it is stated in the clocking
section of the specification: the propagated latency from the ``core_clk``
pin to every register and macro clock pin, and its spread, both without the
derates. The derated spread stays as an information line. Without a SPEF it
estimates clock wires with the same model as the flow.

The trunk and tap nets carry a non-default rule of double width and spacing
(``clock_trunk``), and global and detailed routing keep clock nets above the
leaves on M6 and M7. Every stage times clock nets as M6 at double width
(5.9 ohm/um, 0.176 fF/um, ``set_clock_wire_rc`` in ``flow/lib.tcl``). The
repeaters were chosen from chains measured on that wire at SS (the table in
the specification): a ``BUFx12f`` about every 126 um, which brings the taps
to about 145 ps.

Below the taps the structure was built up in steps, each judged with
``scripts/clock_report.tcl`` on the database after the tree (placement
parasitics):

A. Gates cloned per bin and placed at the tap, ``ICGx2`` on the first level
   and ``ICGx4`` on the second, ``BUFx4f``/``BUFx6f`` pads where a branch has
   fewer gates, leaves of at most 20 flops, one tap per bin. The first-level
   clone of the resampler's gate drove 45 fF (113 ps, 238 ps slew).
B. ``ICGx4`` on both levels and ``BUFx4f`` pads, whose delays agree within
   3 ps over 5 to 30 fF at SS and FF. A first-level cell drives at most four
   second-level cells, a second-level cell at most six leaves. Macros on a
   ``BUFx2`` leaf slewed at 103 ps and came last.
C. Leaf buffers sized by their number of flops, macro leaves on ``BUFx6f``.
   The taps of bins 1 and 2 drove 35 and 37 cells and were 18 ps late.
D. Several taps per bin, each with at most ten first-level cells.
E. A branch of fewer than five flops joins the same branch in the next bin,
   macro leaves on ``BUFx12f`` at most two to a second-level cell. This was
   the first whole run of the stage (commit 04e5762).
F. Leaf balancing: each leaf buffer is swapped for the slowest size that
   keeps its flops no later than the latest leaf. Run before legalization,
   it missed by 11 ps, because legalization spread the cells at the taps.
G. The same balancing on the legal placement, with LVT and RVT sizes
   allowed and a pad that drives one leaf slowed as well. The slow sizes
   stacked up: the branch of ``u_pfb.u_block_q_gate`` went through a
   ``BUFx2`` RVT pad into a ``BUFx3`` LVT leaf and came last, and 81 clock
   pins had more than 60 ps of slew at TT.
H. The balancing of G with SLVT sizes only and no pads, and synchronizer
   pairs found through a NOR2 or NAND2 as well as an inverter. The
   balancing aimed at 270.7 ps, but the report reads the latest register
   10 ps later, and ``BUFx3`` leaves on up to 20 flops left 25 clock pins
   over 60 ps at TT.
I. The balancing of H with a floor on the drive by the number of flops:
   ``BUFx2`` for four or fewer, ``BUFx3`` up to ten and ``BUFx4f`` above.

=========  ===========  ========  ===========  ========  =================
structure  SS insertion SS skew   FF insertion FF skew   run
=========  ===========  ========  ===========  ========  =================
present    423.0        49.9      260.4        28.1      trunk pass
A          385.3        173.4     236.8        103.7     tree only
B          333.2        111.4     198.5        59.6      tree only
C          298.8        74.5      not run      not run   tree only
D          283.4        66.4      172.2        36.5      tree only
E          282.9        67.0      174.1        39.0      whole stage
F          281.1        57.5      171.6        33.9      tree only
G          297.6        60.6      175.8        33.5      whole stage
H          281.1        65.2      171.5        36.5      whole stage
I          273.7        57.9      170.0        34.9      whole stage
=========  ===========  ========  ===========  ========  =================

Figures are in ps, without derates. The present tree read 624.7 and
182.5 ps at SS under the old measure (derated spread, platform wire), and
its derated spread under the new one is 111.7 ps. The tree-only runs stop
before timing repair.

Results
-------

The flow keeps structure I, the best whole run. Its clock report at SS,
after timing repair::

    core_clk: 13126 clock pins, latencies without derates
      insertion 273.7 ps at u_ubuf.read_i[2]/CLK  ok
      latest register 273.7 ps at u_ubuf.read_i[2]/CLK
      earliest  215.8 ps at u_farrow.wake/CLK
      skew      57.9 ps  ok
      derated spread 90.0 ps (late 287.4, early 197.4), for information

=================================  ==============  ==============
clock stage, placement parasitics  present trunk   rebuilt (I)
=================================  ==============  ==============
insertion at SS (ps)               423.0           273.7
skew at SS (ps)                    49.9            57.9
insertion at FF (ps)               260.4           170.0
skew at FF (ps)                    28.1            34.9
derated spread at SS (ps)          111.7           90.0
worst clock slew at TT (ps)        25.1            54.0
setup WNS at SS (ps)               -29.6           -27.4
setup TNS at SS (ps)               -1,691.3        -1,208.6
hold WNS at FF (ps)                3.5             6.8
=================================  ==============  ==============

Both columns are measured the new way, with the clock wires as M6 at double
width. Under the old measure the present trunk read 624.7 ps and 182.5 ps.
The slew is the worst register clock pin with the TT views of the kit,
placement parasitics. Setup and hold are the stage's own figures
(``report_figures``). The lanes pass at both corners.

A global route of structure D (the flow's ``global_route.tcl`` without its
repair steps) had no overflow. Every trunk and tap net kept the
``clock_trunk`` rule, and their guides lie on M6 and M7 apart from the via
stacks down to the pins, for example::

    net core_clk_trunk_7 guides M1 2 M2 2 M3 2 M4 2 M5 2 M6 45 M7 15 ndr clock_trunk
    net core_clk_tap_1_0 guides M6 15 M7 5 M5 10 M4 10 M3 10 M2 10 M1 2 ndr clock_trunk
    net core_clk_leaf_17 guides M2 23 M3 8 M1 14 ndr none

The leaves route on the signal layers, because the router keeps only clock
nets above the leaves to the clock layers.

What failed or went unchecked
-----------------------------

* The skew meets the aim of 60 ps at SS by 2 ps only, and is above the
  present tree's 49.9 ps under the same measure, though well inside 80 ps.
  The spread comes from the loads of the levels: a second-level cell with
  one leaf is some 30 ps faster than one with six leaves across the bin,
  and the lone ungated flop ``u_farrow.wake`` is 16 ps early, below what
  its leaf can be slowed. The report reads the latest flop 3 ps after the
  balancing's target (273.7 against 270.7 ps), and 10 ps after it in H, for
  reasons not traced. Equal loads at the second level are the
  next step. The clock slew at TT rose from 25.1 to 54.0 ps with the slower
  leaves.
* Nothing was routed in detail. The routed insertion, skew, clock slew at
  TT and the port skew of the stream registers are unchecked, and so is the
  DRC of the double-width rule (0.064 um is not in the width table of M6
  and M7).
* The stage moves the second stage of 12 of the 57 synchronizer pairs it
  finds onto the leaf of the first (8 on the lane clocks). Pairs joined by
  a NOR2 or NAND2 count, because synthesis merged the inverter with a
  synchronous reset. Whether such a gate is acceptable between the stages
  was not decided here, and the pair list of the main flow was not yet
  there to compare with.
* The leaves route on M2 to M4 with about three times the resistance that
  the clock wire model assumes. Their wires are short, but the routed
  figures will show the difference.
* The cell mix, the scan shift with the new gate clones and the MTBF were
  not run.
