Core clock trunk
================

The core clock now runs on a placed trunk. From the west port, an H-tree of
BUFx12f (SLVT) repeaters, one every 63 um at mid height, reaches one tap in
the middle of each of eight bins of about 63 um along the strip. Every tap
sees eight repeaters, a tap buffer and 475 um of wire, so the trunk is
balanced by construction at both corners. Each clock gate is cloned once per bin that
holds its loads and placed at their centroid, with its clock from the bin's
tap. Every core gate, the original included, is an ICGx2 in SLVT. The tree builder then builds only the nets below the taps, listed by
name. The macros get a clone of their gate beside the clock pin, fed from
the tap. Registers that share a net with lower gates, and the ungated
registers of each bin, sit behind a buffer of their own. Since the builder
does not balance one net against another, every early group is delayed at
its root by a string of BUFx12f until it is less than 25 ps early. The
lanes keep their capture flops on the root net and their own trees.

Cause
-----

The stock tree was slow for three reasons. It treated the clock gates as
sinks of a top tree. It strung up delay buffers to balance the gated
branches. And the gates drove their loads over up to 310 um of wire
(``u_tracker.gated_clk`` spans x = 196 to 507 um). Cloning the gates per
bin removes the long gated nets, and the H-tree removes the balancing
strings above the gates.

What remains is the wire itself. Chains of repeaters placed on this
database give these delays at SS (per um of wire, best spacing)::

    clock wire model                  best repeater      delay
    platform estimate (51 ohm/um)     BUFx12f SLVT 60 um 0.64 ps/um
    M5 (19 ohm/um)                    INVx8 SLVT 55 um   0.50 ps/um
    M6 (12 ohm/um)                    INVx13 SLVT 55 um  0.44 ps/um

The clock report estimates clock wires with the platform figure, while the
flow routes clock nets on M5 to M7 and times them as M5. The latest flops
sit 507 um from the port, so the platform figure alone puts them at
0.64 x 507 = 325 ps, or 341 ps with the 5% late derate, before any gate or
local tree. The 350 ps limit cannot be met with that wire model from a west
entry. The skew is also taken between late (1.05) and early (0.95) derated
arrivals, so at 500 ps of insertion about 50 ps of the 80 ps budget goes to
the derates alone.

Results
-------

We measured the clock-tree database of the full stage (after its timing
repair) with ``scripts/clock_report.tcl`` at placement parasitics. Both
limits are still missed at both corners. The lanes pass::

    core_clk: 13126 clock pins
      insertion 624.7 ps at u_pfb.g_antenna[3].sum_q[8]/CLK  MISS (insertion over 350 ps)
      earliest  442.2 ps at u_tracker.u_cordic.g_stage[2].x_part[0]/CLK
      skew      182.5 ps  MISS (skew over 80 ps)

The report counts 13,104 flops and 22 macros. The clock gates are not
counted. The latest pin shows the main remaining error. Its gate sits at the
far end of the bin-2 tap net, an unbuffered net of 82 fF that feeds all the
gates of the bin. The balancing ran with the M5 wire model that the stage uses for
repair, and there this group was early, so it got five delay buffers. With
the platform estimate the same tap wire costs 114 ps at the gate::

     81.8   42.4   33.7  367.9 ^ core_clk_tap_2/Y (BUFx16f_ASAP7_75t_SL)
      2.7   26.2  114.2  482.1 ^ u_pfb.g_antenna[3].u_even_q_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
      2.9    9.6   21.9  504.0 ^ u_pfb.g_antenna[3].even_q_clk_delay185/Y (BUFx12f_ASAP7_75t_L)

=================================  ==============  ==============
core_clk, placement parasitics     stock tree      trunk
=================================  ==============  ==============
insertion at SS (ps)               813.8           624.7
skew at SS (ps)                    297.4           182.5
insertion at FF (ps)               not measured    492.2
skew at FF (ps)                    not measured    159.1
setup WNS after repair (ps)        -51.8           -20.6
setup TNS after repair (ps)        -13,596.8       -1,986.6
hold WNS after repair (ps)         -5.2            6.6
lanes at SS and FF                 pass            pass
=================================  ==============  ==============

Setup and hold are the stage's own figures (``report_figures``, clock wires
as M5). Hold repair started at -72 ps and setup repair at -503 ps. The
worst setup path before repair ended at the enable of a macro's gate clone.
The cloned gates take their clock at the tap, about 150 ps ahead of the
registers that launch their enables, and the enables now run to several
bins.

An earlier trial of the same tree without repair was also measured with
the clock wires as M5, like the rest of the flow. It gave 525.4 ps and
122.7 ps at SS, and 363.9 ps and 91.3 ps at FF, against 648.2 ps and
177.0 ps with the platform estimate.

Open points
-----------

Three things are left. The tap nets should get a buffered tree, so that the
gates of a bin see the same, short wires under either wire model. The
balancing should use the wire model that the limit is checked with. Last,
the limits need a decision on that model, because with the platform
estimate the wire from the west port already takes 341 ps.

A trial with builder trees on the tap nets and the balancing done with the
platform estimate reached 644.7 ps at its latest group before the delays.
Its clock report was not run, so it is not in the flow. The cell mix after
the SLVT trunk and gates, the scan shift with the cloned gates (they share
the test enable of their original), and global routing of the new clock nets
were not checked either.
