Runs
====

One line per run that decided something. Times are at the slow corner.

=============================  ========  ==============  ========  ===========  ======  ========  ======  ==========  ============================================
run                            commit    stage           WNS (ps)  TNS (ps)     hold    overflow  DRC     area (um2)  record
=============================  ========  ==============  ========  ===========  ======  ========  ======  ==========  ============================================
first synthesis, T = 8         07233d9   synthesis                                                        13,002      `first_synthesis.rst <first_synthesis.rst>`_
first placement, T = 6         8133a9b   placement       -696.8    -1,293,765   --      --        --      15,039      `first_placement.rst <first_placement.rst>`_
synthesis settings             b108e35   synthesis       -475.8                                           12,559      `synthesis_settings.rst <synthesis_settings.rst>`_
first clock trees              8133a9b   clock trees                                                                  `clock_tree_first.rst <clock_tree_first.rst>`_
new synthesis settings         1272ce7   placement       -506.0    -480,862     --      --        --      14,846      `placement_closed.rst <placement_closed.rst>`_
unit pipelines merged          a464ac2   placement       -144.3    -42,510      --      --        --      15,188      `placement_closed.rst <placement_closed.rst>`_
first full pass                a464ac2   clock trees     -260.0    -269,834     -116.8  --        --                  `first_full_pass.rst <first_full_pass.rst>`_
first full pass                a464ac2   global route    -338.7    -416,034     -170.4  0                             `first_full_pass.rst <first_full_pass.rst>`_
first full pass                a464ac2   detailed route                                           30,127              `first_full_pass.rst <first_full_pass.rst>`_
tracker bus slice              f005495   placement       -89.2     -1,370       --      --        --      15,049      `placement_closed.rst <placement_closed.rst>`_
setup repair at placement      4e721fe   placement       -2.8      -2.8         --      --        --      15,052      `placement_closed.rst <placement_closed.rst>`_
core clock trunk               ae83ec2   clock trees     -20.6     -1,987       6.6     --        --                  `clock_tree_trunk.rst <clock_tree_trunk.rst>`_
second full pass               56dddb4   clock trees     -27.9     -2,400       -12.5   --        --                  `second_full_pass.rst <second_full_pass.rst>`_
second full pass               56dddb4   global route    -178.5    -7,359       4.4     0                             `second_full_pass.rst <second_full_pass.rst>`_
second full pass               56dddb4   detailed route                                           267                 `second_full_pass.rst <second_full_pass.rst>`_
second full pass, sign-off     56dddb4   signoff run     -88.2     -7,410       -8.9    --        267     16,363      `second_full_pass.rst <second_full_pass.rst>`_
trunk pass                     df6bb44   clock trees     -29.6     -1,691       3.5     --        --                  `trunk_pass.rst <trunk_pass.rst>`_
trunk pass                     df6bb44   global route    -224.7    -185,260     --      0                             `trunk_pass.rst <trunk_pass.rst>`_
scan order, run A              49d79d4   clock trees     -30.8     -3,008       3.5     --        --                  `scan_order.rst <scan_order.rst>`_
scan order, run B              dfb9dc0   clock trees     -32.7     -1,566       4.7     --        --                  `scan_order.rst <scan_order.rst>`_
scan order, run C              8b4dc58   clock trees     -32.7     -1,566       4.7     --        --                  `scan_order.rst <scan_order.rst>`_
core clock rebuild             285f9af   clock trees     -27.4     -1,209       6.8     --        --                  `clock_tree_rebuild.rst <clock_tree_rebuild.rst>`_
hand-off views read back       52e1dcf   views                                                                        `views_readback.rst <views_readback.rst>`_
wire model correlation         2fc3e9b   routed netlist  -51.4     -5,917       -10.9   --        --                  `parasitics_correlation.rst <parasitics_correlation.rst>`_
routed repair, before routing  49ffcc8   eco             -22.0     -170         5.0     --        --                  `eco_stage.rst <eco_stage.rst>`_
third full pass                fd0c3cc   placement       -2.8      -7.4         --      --        --      15,202      `third_full_pass.rst <third_full_pass.rst>`_
third full pass                fd0c3cc   clock trees     -56.3     -22,975      10.0    --        --                  `third_full_pass.rst <third_full_pass.rst>`_
third full pass                fd0c3cc   global route    -35.8     -1,317       5.4     0                             `third_full_pass.rst <third_full_pass.rst>`_
third full pass                fd0c3cc   detailed route  -6.1      -8.2         -5.7    --        6                   `third_full_pass.rst <third_full_pass.rst>`_
third full pass, sign-off      f1739ae   signoff run     -6.15     -8.2         -5.7    --        6                   `third_full_pass.rst <third_full_pass.rst>`_
threshold swap repair          610a67d   eco             6.4       0            2.2     --        --                  `eco_stage.rst <eco_stage.rst>`_
fourth full pass               610a67d   clock trees     -57.6     -15,238      10.0    --        --                  `fourth_full_pass.rst <fourth_full_pass.rst>`_
fourth full pass               610a67d   global route    -27.1     -1,238       4.9     0                             `fourth_full_pass.rst <fourth_full_pass.rst>`_
fourth full pass               610a67d   detailed route  -24.0     -723         -1.6    --        0                   `fourth_full_pass.rst <fourth_full_pass.rst>`_
fourth full pass               610a67d   eco             5.2       0            1.1     --        --                  `fourth_full_pass.rst <fourth_full_pass.rst>`_
fourth full pass, sign-off     610a67d   signoff run     5.24      0            1.8     --        28,426              `fourth_full_pass.rst <fourth_full_pass.rst>`_
fifth full pass                82cc531   clock trees     -24.8     -3,161       10.0    --        --                  `fifth_full_pass.rst <fifth_full_pass.rst>`_
fifth full pass                82cc531   global route    -18.0     -1,071       4.7     0                             `fifth_full_pass.rst <fifth_full_pass.rst>`_
fifth full pass                82cc531   detailed route  -16.7                  -5.7    --        0                   `fifth_full_pass.rst <fifth_full_pass.rst>`_
fifth full pass                03a0575   eco             5.1       0            -5.5    --        --                  `fifth_full_pass.rst <fifth_full_pass.rst>`_
fifth full pass, sign-off      03a0575   make signoff    5.13      0            -3.56   --        0       15,638      `fifth_full_pass.rst <fifth_full_pass.rst>`_
sixth full pass                9c86796   clock trees     -47.9     -5,461       10.0    --        --                  `sixth_full_pass.rst <sixth_full_pass.rst>`_
sixth full pass                9c86796   global route    -12.2     -507         2.6     0                             `sixth_full_pass.rst <sixth_full_pass.rst>`_
sixth full pass                9c86796   detailed route  -46.5     -2,477       -13.2   --        0                   `sixth_full_pass.rst <sixth_full_pass.rst>`_
sixth full pass                9c86796   eco             5.6       0            -3.8    --        --                  `sixth_full_pass.rst <sixth_full_pass.rst>`_
sixth full pass, sign-off      9c86796   make signoff    5.59      0            -3.78   --        0       15,660      `sixth_full_pass.rst <sixth_full_pass.rst>`_
trunk balance, sixth pass DB   e1b61fe   eco             5.6       0            1.6     --        --                  `seventh_full_pass.rst <seventh_full_pass.rst>`_
seventh full pass              356ee40   clock trees     -50.7     -3,696       10.0    --        --                  `seventh_full_pass.rst <seventh_full_pass.rst>`_
seventh full pass              356ee40   global route    -15.8     -765         4.3     0                             `seventh_full_pass.rst <seventh_full_pass.rst>`_
seventh full pass              356ee40   detailed route  -15.3     -241         -7.8    --        0                   `seventh_full_pass.rst <seventh_full_pass.rst>`_
seventh full pass              356ee40   eco             5.0       0            5.3     --        --                  `seventh_full_pass.rst <seventh_full_pass.rst>`_
seventh full pass, sign-off    356ee40   make signoff    5.00      0            4.46    --        0       15,664      `seventh_full_pass.rst <seventh_full_pass.rst>`_
timing models on release 1.0   6b1cb11   views                                                                        `timing_models.rst <timing_models.rst>`_
release 1.0, --release         f5bf134   make signoff    5.00      0            4.46    --        0       15,664      `release_1_0.rst <release_1_0.rst>`_
abstract routing trial         cafed5d   views                                                    0                   `abstract_routing_trial.rst <abstract_routing_trial.rst>`_
timing models, guard band      4fe037a   views                                                                        `timing_models.rst <timing_models.rst>`_
release 1.1, --release         8121676   make signoff    5.90      0            3.59    --        0       15,664      `release_1_1.rst <release_1_1.rst>`_
clock tree paths read back     f01cb31   views                                                                        `timing_models.rst <timing_models.rst>`_
routing trial, supply grid     6a7ce1a   views                                                    0                   `abstract_routing_trial.rst <abstract_routing_trial.rst>`_
trunk corridor, trial A        033319b   global route    -21.8     -842.6       4.9     0         --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial A        033319b   detailed route                                 --        0                   `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial A        033319b   eco             5.3       0            -2.6    --        --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial B        033319b   global route    -33.2     -1,828.6     5.0     0         --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial B        033319b   detailed route                                 --        0                   `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial B        033319b   eco             5.7       0            0.4     --        --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial C        033319b   global route    -26.0     -1,270.1     -0.1    0         --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial C        033319b   detailed route                                 --        0                   `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial C        033319b   eco             5.2       0            -0.9    --        --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
repeatability                  8121676   detailed route                                 --        0                   `repeatability.rst <repeatability.rst>`_
trunk corridor, trial D        6a5eb56   clock trees     -20.3     -1,540.8     10.0    --        --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial D        6a5eb56   global route    -16.2     -229.8       -2.7    0         --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial D        6a5eb56   detailed route                                 --        0                   `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial D        6a5eb56   eco             6.3       0            5.0     --        --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial E        6c44178   detailed route                                 --        0                   `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
trunk corridor, trial E        6c44178   eco             5.2       0            5.2     --        --                  `clock_trunk_corridor.rst <clock_trunk_corridor.rst>`_
release 1.2, --release         9115bab   make signoff    6.53      0            5.02    --        0       15,655      `release_1_2.rst <release_1_2.rst>`_
repeatability, placements      9115bab   global route    -13.3     -226.2       -1.8    0         --                  `repeatability.rst <repeatability.rst>`_
power by unit, release 1.2     9115bab   power report                                                                 `power.rst <power.rst>`_
candidate A, gated RTL         018bbfa   placement       -36.6     -324.6       --      --        --      15,568      `power.rst <power.rst>`_
candidate A, gated RTL         018bbfa   clock trees     -55.1     -11,537.9    9.8     --        --                  `power.rst <power.rst>`_
candidate A, gated RTL         018bbfa   global route    -48.5     -5,327.8     4.8     0         --                  `power.rst <power.rst>`_
candidate A, gated RTL         018bbfa   detailed route  -43.3     -1,893.4     -3.8    --        0                   `power.rst <power.rst>`_
candidate A, gated RTL         018bbfa   eco             -15.8     -60.2        5.4     --        --                  `power.rst <power.rst>`_
candidate A, power             018bbfa   power check                                                                  `power.rst <power.rst>`_
candidate A, capture pass      4cd2465   eco again       -3.3                   5.4     --        --                  `power.rst <power.rst>`_
candidate A, capture pass      802166e   eco again       5.8       0            5.4     --        --                  `power.rst <power.rst>`_
three-part add                 dc5659f   placement       -94.5     -2,957.8     --      --        --      15,789      `power.rst <power.rst>`_
candidate B, clean clone       bee6df9   placement       -13.4     -28.4        --      --        --      15,139      `power.rst <power.rst>`_
candidate B, clean clone       bee6df9   clock trees     -13.3     -293.6       5.4     --        --                  `power.rst <power.rst>`_
candidate B, clean clone       bee6df9   global route    -14.0     -137.8       4.7     0         --                  `power.rst <power.rst>`_
candidate B, clean clone       bee6df9   detailed route  -49.1     -2,160.4     0.2     --        0                   `power.rst <power.rst>`_
candidate B, clean clone       bee6df9   eco             9.6       0            0.2     --        --                  `power.rst <power.rst>`_
candidate B, --release         bee6df9   make signoff    9.61      0            3.72    --        0       15,611      `power.rst <power.rst>`_
routed ECO, candidate B DB     07da07b   eco             9.7       0            5.9     --        --                  `release_1_3.rst <release_1_3.rst>`_
release 1.3, clean clone       07da07b   placement       -13.4     -28.4        --      --        --      15,139      `release_1_3.rst <release_1_3.rst>`_
release 1.3, clean clone       07da07b   clock trees     -13.3     -293.6       5.4     --        --                  `release_1_3.rst <release_1_3.rst>`_
release 1.3, clean clone       07da07b   global route    -14.0     -137.8       4.7     0         --                  `release_1_3.rst <release_1_3.rst>`_
release 1.3, clean clone       07da07b   detailed route  -50.8     -1,841.5     -0.6    --        0                   `release_1_3.rst <release_1_3.rst>`_
release 1.3, clean clone       07da07b   eco             7.3       0            6.0     --        --                  `release_1_3.rst <release_1_3.rst>`_
release 1.3, --release         07da07b   make signoff    7.26      0            6.04    --        0       15,611      `release_1_3.rst <release_1_3.rst>`_
scan_en timed per domain       69afee1   early                                                                        `release_1_4.rst <release_1_4.rst>`_
scan_en against core_clk       69afee1   placement       -373.0                 --      --        --                  `release_1_4.rst <release_1_4.rst>`_
scan_en in shift               69afee1   early                                                                        `release_1_4.rst <release_1_4.rst>`_
release 1.4, clean clone       90d43f1   placement       -1.4      -1.4         --      --        --      15,225      `release_1_4.rst <release_1_4.rst>`_
release 1.4, clean clone       90d43f1   clock trees     -5.6      -49.2        9.9     --        --                  `release_1_4.rst <release_1_4.rst>`_
release 1.4, clean clone       90d43f1   global route    -2.6      -14.0        2.9     0         --                  `release_1_4.rst <release_1_4.rst>`_
release 1.4, clean clone       90d43f1   detailed route  -31.0     -1,792.4     -5.2    --        0                   `release_1_4.rst <release_1_4.rst>`_
release 1.4, clean clone       90d43f1   eco             8.2       0            1.4     --        --                  `release_1_4.rst <release_1_4.rst>`_
release 1.4, --release         5516c84   make signoff    8.22      0            2.42    --        0       15,689      `release_1_4.rst <release_1_4.rst>`_
release 1.5, on 1.4's trees    9a2ebbc   global route    -2.6      -14.0        2.9     0         --                  `release_1_5.rst <release_1_5.rst>`_
release 1.5, on 1.4's trees    9a2ebbc   detailed route  -34.5     -1,872.5     -1.5    --        0                   `release_1_5.rst <release_1_5.rst>`_
release 1.5, on 1.4's trees    9a2ebbc   eco             6.5       0            6.1     --        --                  `release_1_5.rst <release_1_5.rst>`_
release 1.5, --release         7cc93ee   make signoff    6.55      0            6.12    --        0       15,690      `release_1_5.rst <release_1_5.rst>`_
1.6 first build               52808e2   placement       -1.0      -1.0         --      --        --      15,214      `build_1_6.rst <build_1_6.rst>`_
1.6 first build               52808e2   clock trees     -8.6      -135.4       10.0    --        --                  `build_1_6.rst <build_1_6.rst>`_
1.6 first build               52808e2   global route    -6.2      -206.5       0.7     0         --                  `build_1_6.rst <build_1_6.rst>`_
1.6 first build               52808e2   detailed route  -34.4     -130.9       -2.3    --        0                   `build_1_6.rst <build_1_6.rst>`_
1.6 first build               52808e2   eco             7.4       0            3.1     --        --                  `build_1_6.rst <build_1_6.rst>`_
1.6 first build, timing       52808e2   signoff run     6.25      0            2.34    --        --                  `build_1_6.rst <build_1_6.rst>`_
1.6 build A, trunk trim       ebbf08a   eco             7.6       0            3.1     --        --                  `build_1_6.rst <build_1_6.rst>`_
1.6 build A, --record         ebbf08a   make signoff    6.95      0            2.39    --        0       15,667      `build_1_6.rst <build_1_6.rst>`_
1.6 build B, ready hold       713c28e   detailed route  -37.1     -129.0       -2.2    --        0                   `build_1_6.rst <build_1_6.rst>`_
1.6 build B, ready hold       713c28e   eco             8.6       0            6.0     --        --                  `build_1_6.rst <build_1_6.rst>`_
1.6 build B, --record         713c28e   make signoff    8.59      0            6.05    --        0       15,676      `build_1_6.rst <build_1_6.rst>`_
=============================  ========  ==============  ========  ===========  ======  ========  ======  ==========  ============================================

Setup figures are at the slow corner and hold at the fast corner. Hold,
overflow and DRC are not measured before the clock trees and routing. The
synthesis row gives the worst unit (the tracker) at synthesis, wires left
out. The detailed route row gives the router's violations after its first
iteration; that run was stopped by the machine's memory, and a rerun at 8
threads was stopped in its first iteration. The detailed route row of the
third full pass gives the flow's own extraction of the routed database and the
router's final violations.

The three ``scan_en`` rows judge forms of its constraints on a placed design
of 69afee1's RTL with c8d6840's flow, by ``signoff run --early`` (the first
failed ``constrained``, the third passed). The placement row among them gives
``scan_en``'s own worst setup at SS against ``core_clk``, with the tree by
location and ideal clocks, and not the design's.

The sign-off row gives the worst setup of function at SS and hold at FF from
``signoff run`` with its own extraction (output paths to the scan ports aside,
at -238.4 ps), the router's violations, and the cell area without fill.
``runs/signoff.csv`` held the seventh pass's main figures, written by
``signoff run --record``, then release 1.2's and candidate A's, and now
held candidate B's (bee6df9), then release 1.3's (07da07b), then release
1.4's build (5516c84), then release 1.5's build (7cc93ee), and now holds
build B of release 1.6 (713c28e).

The wire model row times the routed netlist of 56dddb4 with the placement
wire model of 2fc3e9b (the extraction reads -88.2, -5,974 and -8.9). The
eco row gives the repair's own figures on the routed database of 56dddb4,
before the stage's detailed routing, which did not finish. The threshold
swap row gives the present stage's own figures on a copy of the third full
pass's routed database, with the extracted parasitics on every net.

The fourth pass's sign-off row comes from ``signoff run`` in the main checkout
on that pass's database, not from ``make signoff`` on a clean checkout. Its
DRC figure counts the deck's markers, which came from the router's min-area
patches that the ECO's extraction had dropped (see its record).

The fifth pass's sign-off row is ``make signoff`` on a clean checkout of
03a0575 (SIGNOFF FAIL, 26 checks passed, slack and clocks failed); its
stages up to detailed routing came from a run of the same scripts, taken by
their content stamps.

The sixth pass's stages from the clock stage to finish ran from the main
checkout at 9c86796 in a separate build folder and were taken into the build
folder with the stamps that a clean clone of 9c86796 wrote; that clone's
``make signoff`` gave the sign-off row (SIGNOFF FAIL, 27 passed, slack
failed).

The trunk balance row gives the ECO's own figures on a copy of the sixth
pass's routed database with the balance and the data swaps (the
launch-clock pass then had its first, wrong form; its fixed form took hold
there to +3.4 ps). The seventh pass's sign-off row is ``make signoff`` on a
clean clone, every stage built in an empty folder (SIGNOFF PASS, 28
checks passed).

The candidate B rows are the stages' own figures in the clean-clone run of
bee6df9 and its sign-off (`power.rst <power.rst>`_). The flow's hold of
0.2 ps after routing is ``scan_en`` into scan enables, which the flow's
constraints time and sign-off, holding ``scan_en`` constant, does not; the
sign-off row's 3.72 ps is a shift path. A first clean clone of f8f65cf
stopped in global routing (``GRT-0228``), which f727195 mends.

The routed ECO row gives the ECO of 07da07b in its own session on a copy
of candidate B's routed database, with its hold judged without the scan
enable pins. The release 1.3 rows are the stages' own figures in the
clean-clone run of 07da07b and its sign-off (``release_1_3.rst``); the
routed stage's hold there counts the scan enables, the ECO's does not.

The trunk corridor rows ran from the clock-tree database of the release 1.1
run with the settings that their record gives; their figures are the
stages' own (the ECO's in its session, which reads both corners together).
Trial A's ECO read its constraints again after the parasitics, a change
that was not kept then and is part of trial D. Trial D ran from the scan
database of the release 1.1 run, with the flow of 6a5eb56, and trial E
from trial D's clock trees with the flow of 6c44178. The repeatability row ran detailed routing again from
the release 1.1 global route, at 8 and at 4 threads, and gave its database
byte for byte. The placements row ran the release's global-route stage twice
from the clock-tree databases of the release 1.2 run and of the run of
6c44178, whose placement files differ; each repeated itself byte for byte,
both gave the same design and the figures above, and the release run's
repeat gave its own database.

RTL freeze
==========

The RTL is frozen at f005495, and ``rtl/`` and the model have not changed
since. The bench gained a reset-value test of every register with a
documented reset value at 35a7120. At the floorplan of that RTL the cells
measure 14,865.9 um2 after the scan swap and the 22 macros 10,334.1 um2.
The starting utilization of 53% then gives a core of 506.088 x 93.960 um
(47,552.0 um2) and, with 2.16 um margins, a die of 510.408 x 98.280 um, or
50,162.9 um2 (``reports/2_1_floorplan.txt``). The sign-off configuration
holds that die area as a goal on ``die_area_um2``.

A registered copy of the core reset per unit, whose reason is the clock
stage's setup report of the third pass, is kept on the branch ``reset`` and
not merged, because the routed block closes setup without it.

CI
==

``make ci`` runs six parts side by side under ``make -j``. The sign-off
command's RTL checks start together with synthesis, the two audits and the
early run start when placement ends, and the floorplan check and the
self-test start when the chains are stitched. The audit looks for
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies. The floorplan and scan check covers utilization,
keep-outs, pin sides, macro orientation and the 13 chains.

Threads are set in ``flow/config.mk`` for the 15 cores of the CI machine:

=================  =======  ========================================================
setting            threads  used by
=================  =======  ========================================================
``THREADS``        8        each flow stage
``RTL_THREADS``    6        ``signoff run --only lock,design,bench,coverage,mutants``
``EARLY_THREADS``  3        ``signoff run --early``
``CHECK_THREADS``  1        each run of the audit, the floorplan check and the
                            self-test
=================  =======  ========================================================

The RTL checks end while placement is still running, so no more than 14
threads are asked for at any time.

The self-test works on a small copy of the stitched database.
``flow/selftest.tcl`` keeps the flops, buffers, inverters, clock gates,
taps and macros (38,561 instances), so that the chains, the scan enable and
the clock paths stay whole, and it removes the straps of the grid. It
writes this copy and a broken twin of it, with a macro turned and pushed
into the cells, a tap off its supply, a lane pin on the east edge, a core
chain crossed with lane 0's chain and two constraints that miss. Both
copies go through the audit in both modes and through the floorplan check.
``flow/selftest_verdict.sh`` then requires the message of each fault from
the broken copy and not from the good one, more unconstrained endpoints on
the broken copy than on the good one (the cut leaves about 12,300 in both),
and a failed grid check on both copies, which have no straps.

A clean clone of 54287dd, run beside the third full pass's clock stage and
global routing (8 threads), passed all six parts in 1,629 s. A clean clone
of 86af4f4, run as CI runs it (``env -i``, an empty HOME, ``bash .ci/run``),
passed all six parts in 1,835 s. The machine was shared with a second flow
run of 8 threads and other jobs. While the RTL checks ran, the load average
was 15 to 26 with 14 to 15 of the 15 cores busy. During placement it was 10
to 16 with 6 to 13 cores busy, and it fell to about 6 by the end.

=====================================  ===================================  ====================
part                                   86af4f4                              1519481, alone
=====================================  ===================================  ====================
setup, synthesis, floorplan and grid   206 s                                193 s
placement (global placement alone)     1,412 s (1,304 s)                    1,618 s (1,456 s)
scan stitching                         81 s                                 119 s
audit, ``func`` and ``shift``          154 s and 46 s, beside scan          212 s and 71 s
                                       stitching
``signoff run --early``                217 s at 3 jobs, beside scan         299 s at 2 jobs
                                       stitching
floorplan and scan check               6 s                                  98 s
self-test                              26 s                                 423 s
RTL checks                             575 s at 6 jobs, beside synthesis    1,133 s at 2 jobs
                                       and placement
whole run                              1,835 s
=====================================  ===================================  ====================

The right-hand column gives each part run alone on the build of 1519481,
before these changes, with the flow stages at 4 threads and the checks at
1 thread, on the same shared machine (load average 3 to 20). The floorplan
check traced every scan enable and clock net once for each flop on it, and
now traces each net once. The self-test judged a full copy, and the grid
check alone took over two minutes of its ``func`` audit. The path through
the run is now synthesis, placement and the early run. In the 86af4f4 run
the first timing-driven pass of global placement spent 14 minutes
rebuffering 99,285 pins.

CI has taken 18 to 29 minutes against its aim of 20. Later runs took:

=====================================================  ========
run                                                    time
=====================================================  ========
last landed run of fc9d612                             1,446 s
last landed run of cf6fe15                             1,073 s
last landed run of 7fcf9df                             1,530 s
``.ci/run`` on a clean clone of 6895b0a                1,581 s
``.ci/run`` on a clean clone of f1add17, empty HOME    1,530 s
``.ci/run`` on a clean clone of e4b2c8b, empty HOME    failed
``.ci/run`` on a clean clone of b6dc3d8, empty HOME    1,424 s
``.ci/run`` on a clean clone of f8f65cf, empty HOME    1,435 s
``.ci/run`` on a clean clone of 58afe07, empty HOME    1,724 s
``.ci/run`` on a clean clone of 75e33d4, empty HOME    1,109 s
=====================================================  ========

The run of e4b2c8b, with the second gates and a three-part add that was
later taken back, failed its self-test. The floorplan check found the
crossed chains of the broken copy but named them the other way round
("chain 8 on rx_fclk0 holds 1026 flops of core_clk"), since which chain it
names follows the placement's scan order, and the verdict wanted the core
chain first. The verdict now takes either, and fails with both messages
removed from the log. The run of b6dc3d8 (the gated RTL of release 1.3,
with that verdict) passed all six parts beside another flow run. The run of
f8f65cf (release 1.3's synthesis and flow up to placement; its later
commits change only global routing and documents) passed all six parts in
1,435 s beside release 1.3's first release run, against 1,530 s for the
runs of 7fcf9df and f1add17 above, which hold release 1.2's RTL and flow
stages. The run of 58afe07 (release 1.3 and its record; CI's part of
the flow is that of f8f65cf) passed all six parts in 1,724 s with the
machine otherwise idle, 289 s more than the same checks took in the run of
f8f65cf, so CI's time on this machine varies by that much from run to run,
and release 1.3's CI is not shown to be faster than release 1.2's. The run
of 52cfeaf (release 1.4's RTL, bench, constraints and flow up to placement,
with the ``scan_en`` tree) passed all six parts in 1,593 s, at 4 flow
threads and 3 for the RTL checks, beside release 1.4's flow at 8 threads;
coverage reached 98.4% of lines and 96.7% of branches and the mutants 93%
(28 of 30) and 95% of control. The run of 75e33d4 (release 1.5 and its record) passed all six parts in
1,109 s with the machine otherwise idle.

Both clean clones passed. Timing-driven global placement alone takes about
19 minutes (1,096 s in the seventh pass), and no part of CI can start its
checks of the placed design before it ends. The early run's three longest
checks then take about 210 s each, side by side.

Sign-off run time
=================

At 8 threads ``make signoff`` from an empty build folder took 8,704 s in the
seventh pass, 10,307 s in the release 1.2 run, which shared the machine
with another run, and 12,264 s in the release 1.3 run, which shared it with
a four-thread trial and a recording run. Detailed routing takes 30 to 40 minutes of it at 21 GB.
Release 1.4's flow took 6,366 s to the views from an empty folder, and its
``make signoff SIGNOFF_ARGS=--release``, with every stage current, 3,816 s.
Release 1.5 rebuilt global routing and every later stage on release 1.4's
clock trees in 3,797 s to the views (detailed routing 1,574 s), and its
``make signoff SIGNOFF_ARGS=--release``, with every stage current, took
3,726 s.

Each content stamp lists the previous stage's stamp by its path, so a target
that depends on the stage chain, such as ``make image-routed`` or ``make
image-clock``, rebuilds from synthesis if ``FLOW_DIR`` names a folder by
another path than the one that built it. Run such targets from the checkout
that built the folder.

Reference model self-test
=========================

``make model-selftest`` (``tests/model_selftest.py``, under a second)
checks the reference model against closed-form expectations: filterbank
gain and isolation, NCO derotation, CORDIC angle, Farrow interpolation,
loop sign, and that a broken coefficient table is refused. Its filterbank
check fails. A tone at user 0's centre reaches users 1 and 3 at up to
4 LSB in I and Q (amplitude 8,000), against the check's bound of 2 LSB,
which dates from before the filterbank went to six taps per branch. The
specification sets no isolation figure for the filterbank, so neither the
check nor the coefficients were changed, and the check stays in as a miss
outside CI. Its package check broke on the same change, since it edited a
coefficient that the six-tap table no longer has, and now breaks the
table's first value instead.
