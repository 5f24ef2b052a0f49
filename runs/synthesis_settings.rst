Synthesis settings: threshold flavours and the ABC target
=========================================================

The first placement missed the clock by 697 ps, and the worst paths were
adders that ABC had mapped as ripple chains (MAJ and AO21 cells in a row).
These runs looked for the cause in the synthesis settings before the RTL was
changed. Each ran ``make synth-timing``, which times the synthesized netlist
at the slow corner with the functional constraints and no wires, and reports
the worst slack of each unit (``reports/1_synth_timing.txt``).

Runs on the same RTL (commit b108e35)
-------------------------------------

=====================================  =======  =======  =======  =======  ========  ======
flavours, ABC                          farrow   tracker  nco      pfb      cells     SLVT
=====================================  =======  =======  =======  =======  ========  ======
RVT flops, RVT and LVT, target 888.9   -491.7   -475.8   -181.1   -212.7   95,763    0%
LVT flops, LVT and RVT                 -458.2   -443.3   -143.5   -172.4   95,763    0%
RVT flops, RVT, LVT and SLVT           -269.3   -245.7   -177.6   -187.0   95,753    16.7%
LVT flops, LVT, RVT and SLVT           -229.6   -207.5   -138.8   -143.9   95,753    16.7%
the same, ABC target 720 or 650        -229.6   -207.5   +11.3    +8.8     95,753    16.7%
RVT and LVT, a repeated delay script   -506.4   -469.1   -46.0    -133.8   117,362   0%
=====================================  =======  =======  =======  =======  ========  ======

Slacks are in ps. SLVT alone gave the deep units about 250 ps, at a sixth of
the cells, well inside the 32% that the requirements allow. LVT flops gave
another 40 ps. A longer ABC script (choice computation and mapping three
times over) added 22% of cells and did not move the deep units, so it was
dropped.

The ABC target
--------------

ABC is given a delay target and then recovers area on every path that its own
model shows below it. That model has no clock-to-output, setup, uncertainty or
derate, about 170 ps of the 888.9 ps period at SS, so with the period as the
target the adders come out as ripple chains that just miss. The tracker
pipeline's measurements on small blocks between two flops showed the same: a
22-bit add at -99 ps with the period as the target, at +191 ps as two
carry-select halves. A unit that cannot meet the target at all is mapped for
the least delay, which is why the farrow and the tracker did not move between
720 and 650 ps.

The flow now uses LVT flops, LVT, RVT and SLVT logic, and an ABC target of
600 ps. With the RTL pipelines of commit d7646a5 (readiness and two-cycle
Horner steps in the resampler, the NCO's table read ahead, the filterbank's
carry-save products, the tracker's registered loop):

=================  ==========  ==========
unit               WNS (ps)    failing
=================  ==========  ==========
``u_farrow``       +120.7      0
``u_nco``          +150.6      0
``u_pfb``          +149.3      0
``u_ubuf``         +172.1      0
``u_axis_out``     +136.5      0
``u_tracker``      -125.0      708
=================  ==========  ==========

The block has 97,183 cells at synthesis. The tracker's one-cycle products
(the loop's 25 x 18 and the correlator's 27 x 14 multiplies) and the CORDIC
stages remain, at -107 to -125 ps.

Not checked here: the SLVT share after placement and repair, which the cell
mix script measures on the final layout.
