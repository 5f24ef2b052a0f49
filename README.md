# Pebble-ULFE

Pebble-ULFE is the Doppler-resampling uplink front end for one 100 MHz
carrier of a 4T4R high-speed-rail radio unit. Four DDR antenna lanes of
122.88 Msps enter on the south edge. A four-branch polyphase filterbank splits
the carrier into four user sub-bands, sixteen user buffers hold each user on
each antenna, and a cubic Farrow resampler and an NCO remove each user's
Doppler. A tracker measures that Doppler on the user's pilots and closes the
loop onto the resampler ratio and the NCO frequency. One AXI4-Stream beat per
user instant, four antennas wide, leaves on the north edge. The block is one
flat ASAP7 layout with 22 SRAM macros, at 1.125 GHz.

![Routed layout of build B of release 1.6](runs/route_build_1_6.png)

The routed block of build B (713c28e): macro row on the north edge around
the stream window, logic band below (M3 red over M2 green). Release 1.5's
[core clock tree](runs/clock_tree_release_1_5.png) shows the tree's
structure (`make image-clock`).

The [specification](doc/specification.rst) is the plan, and the
[interface](doc/interface.rst), [design review](doc/design_review.rst) and
[integration notes](doc/integration.rst) go with it. The
[run table](runs/README.rst) links the record of every run that decided
something.

## Status

Release 1.5 (7cc93ee) was the last release. Its RTL has a fault that the
testbench now catches, so it no longer stands for the block. The tracker's
loop took the two halves of `I` for `S * I` in two cycles, and a `FREQ`
write landing between them gave a window's update an `r` from a value that
`I` never held. The loop now takes both halves in one cycle (52808e2), and
the new test `freq_write_update` fails on the old loop and passes on the
new. The specification now names `LOOP_KP`, `LOOP_KI` and `SCALE` as the
registers that are written while the user's windows are disabled, since
`FREQ` may be written while they run.

The RTL change needs a new layout, which was built from an empty folder
([record](runs/build_1_6.rst)). Build B (713c28e) is the block's signed-off
state: `make signoff SIGNOFF_ARGS=--record` gave **SIGNOFF PASS** (28
passed), and every own check passed. So did the views read-back (862 s). Its setup at SS is
+8.59 ps and its hold at FF +6.05 ps, within the release's margins of +5 ps, but no
`--release` run was made. Build A (ebbf08a), without B's change to global
routing, also passed sign-off, with +2.39 ps of hold at FF. The figures
below come from build B at 713c28e. Since release 1.5, besides the loop:

- The routed repair also speeds the trunk buffers above the latest pin's tap
  when the branch below is SLVT already. Build A's insertion at SS went from
  350.8 to 346.0 ps this way.
- Global routing gives the registers behind `m_axis_tready` with more than
  100 ps of setup from it 38 ps of hold uncertainty (713c28e), so that the
  short path into `m_axis_tvalid` gets a hold buffer of its own. Build A,
  without it, kept +2.39 ps of hold at FF on that path.

Open, and not judged by the sign-off command:

- The routed repair read a worst hold at FF of 3.1 ps on build A, where
  sign-off read 2.34 ps on `m_axis_tready` into `m_axis_tvalid`. It judges
  port paths in a two-corner session, in which the port budgets are likely
  to count from another register than in sign-off's one corner; that was
  read from the constraint helper's code, not measured (run record,
  section First build).
- `core_clk` insertion at SS is 346.2 ps and its skew 75.5 ps in build B,
  within the specification's 350 and 80 ps, over release 1.3's 330.2 and
  52.1 ps. The latest pins lie below a correlator entry's second clock gate
  that drives six leaves over 53 by 32 um.
- Global routing inserted 487 hold buffers in build A and 615 in build B,
  against 63 in release 1.5. The cause was not traced.
- `freq_write_update` aims its writes at every core cycle around the loop's
  read of `I`, but a given cycle is in reach in about one window in eleven,
  and the writes actually landed on 56 to 64 of the 64 cycles in probe
  runs. The test checks that every aimed cycle got a write, not every
  landed one. A probe counted 3 to 8 writes per run in the cycle between the
  old loop's two reads of `I` (seeds 1 to 20). The seed moves only the start
  delay, and sign-off runs seed 1.
- `make mutant-proofs` fails on `lane_drain_0`: the scheduler's sample
  registers load lane 0's head word in every cycle of a core reset, and
  lane 0 can write that entry as its logic reset rises. The word is not
  used (the reset clears `sample_valid`); `lane_drain_0_after_reset` proves
  the scheduler's part of that, and the filterbank's part rests on reading
  its RTL.
- `make gating-proofs` proves the correlator, the resampler and the user
  buffers equal to release 1.2's RTL after reset, but its tracker proof is
  undecided, so that target fails. The resampler and the tracker differ
  from release 1.2's by design since release 1.4 (lock after a loss), and
  the target has not been run on them.
- CI has taken 18 to 29 minutes against its aim of 20 (1,109 s on a clean
  clone of 75e33d4), because timing-driven global placement alone takes
  about 16 to 19 minutes and no check of the placed design can start before
  it ends (run table, section CI).
- About 50,000 cells: see the specification's Planned size.
- The flow does not repeat exactly from run to run at global routing, and
  two placement files of one design were seen
  ([Repeatability](runs/repeatability.rst)).
- `make model-selftest` fails its filterbank isolation check by 2 LSB.
- The loop's saturation of `f` and `I` (sat32) is not driven by any test:
  with the upper bound of `f` changed from 0x7FFFFFFF to 0x7FFFFFFE in
  `tracker_loop`, the 10 runs that a hand probe at d7b2867 reached all
  passed (its last two runs were not reached). `ratio_clamp` holds `Kp` and
  `Ki` at zero, so it never saturates them.
- In release 1.3, a whole sign-off run of the ECO trial on a copy of
  candidate B's build failed its `rtl` check, where the release run's
  passed; cause not found (release 1.3's record, section The routed ECO).

| target (requirements) | measured | run | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | sign-off, bench `workload` | met |
| tracker: last pilot sample to updated words in at most 24 core cycles | 24 cycles, an RTL assertion in every run | bench, design review T2 | met, at the bound |
| about 50,000 cells (T from 6 to 10, T = 6) | 104,612 at synthesis, 97,947 in the layout without buffers and ties | sign-off `size`, build B (713c28e) | open (ceiling 150,000) |
| standard-cell power at TT, workload activity, at least 15% below release 1.2 (20.835 mW) | 17.050 mW, -18.17% | sign-off `power`, build B (713c28e) | met |
| setup and hold at SS and FF after routing, both modes (func with `scan_en` at 0; shift with `scan_en` into every scan enable, its multicycle into the lanes' falling-edge capture flops asserted by the scan shift simulation), +5 ps in a release | setup +8.59 ps at SS (func), +522.4 ps at SS (shift); hold +6.05 ps at FF (both modes) | sign-off, build B (713c28e) | met, within the release margin (no `--release` run) |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1), 54.7% in the layout | floorplan, `scripts/cell_mix.tcl`, build B (713c28e) | met |
| die area of the frozen outline, 50,162.9 um2 | 50,163 um2 | sign-off goal | met |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS insertion 119.6 to 133.6 ps, worst offset -16.6 ps, skew at most 4.8 ps. FF insertion 85.3 ps at most | `scripts/lane_offsets.tcl`, build B (713c28e) | met |
| core_clk insertion at most 350 ps, skew at most 80 ps, without derates | SS 346.2 and 75.5 ps, TT 276.9 and 57.6 ps, FF 241.9 and 49.0 ps, routed and extracted | `scripts/clock_report.tcl`, build B (713c28e) | met (release 1.3: 330.2 and 52.1 ps at SS) |
| clock slew at most 60 ps at TT | 37.8 ps at most | sign-off `clocks`, build B (713c28e) | met |
| synchronizer MTBF over 1,000 years | 3.6e6 years | `scripts/mtbf.tcl`, build B (713c28e) | met |
| SLVT at most 32% of cells | 12.3% | `scripts/cell_mix.tcl`, build B (713c28e) | met |
| static IR drop under 2.5% per rail | 1.32% on the worst rail at the workload's 84.14 mW (TT) | sign-off `ir` and `power`, build B (713c28e) | met |
| signals on M1 to M7 | M2 to M7, no router violation | sign-off `routing`, build B (713c28e) | met |
| DRC and LVS | pass | sign-off `drc` and `lvs`, build B (713c28e) | met |
| scan: full scan, 13 chains | 13 chains, shift simulation passed on every chain of the routed netlist, entered and left by the test protocol with its assertions (self-test fails as it must) | `scripts/scan_shift/`, build B (713c28e) | met |
| no control output unknown after reset (four-state, clock gates held off) | none, plain and gated | `scripts/four_state/`, build B (713c28e) | met |
| RTL against the netlist | every register and macro input matched (23 of 45,887 points by 20,000 random cycles) | sign-off `rtl`, build B (713c28e) | met, with that note |
| `signoff run --early` on the placed database | passes in CI | `.ci/run` on a clean clone of 52cfeaf | met for this stage |
| line and branch coverage 90% | 98.4% lines, 96.9% branches | sign-off, build B (713c28e) | met |
| mutants 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20); `make mutant-proofs` fails on `lane_drain_0` (run at release 1.5's RTL, whose units other than the tracker's loop are unchanged: the lane proofs, `nco_hold` and `farrow_wait` with their checks, 11 of 12 passed; the others not) | sign-off `mutants`, build B (713c28e) | met |
| `make signoff` from a clean checkout to a verdict | SIGNOFF PASS with `--record` (28 checks, `record` not applicable) on build B, which rebuilt global routing and the later stages on build A's clock trees (build A came from an empty folder); no `--release` run | build B (713c28e) | met without the release bars |
| CI (`make ci` through `.ci/run`) within its aim of 20 minutes | 1,109 s on a clean clone of 75e33d4 (release 1.5's record), the machine otherwise idle; 1,073 s in the landed run of cf6fe15 | `.ci/run`, empty HOME | met in the last two runs, by 91 s at least; earlier runs took up to 29 minutes (global placement alone takes about 16 to 19 minutes) |

## Releases

- Release 1.0, commit f5bf134 (design and flow of 356ee40):
  [record](runs/release_1_0.rst)
- Release 1.1, commit 8121676 (timing models and views read-back):
  [record](runs/release_1_1.rst)
- Release 1.2, commit 9115bab (core clock trunk and its repairs):
  [record](runs/release_1_2.rst)
- Release 1.3, commit 07da07b (second clock gates, power -17.95% in the
  standard cells): [record](runs/release_1_3.rst)
- Release 1.4, commit 5516c84 (lane reset in run, lock after a loss,
  `scan_en` timed in shift with its own tree): [record](runs/release_1_4.rst)
- Release 1.5, commit 7cc93ee (hold of the scan chain heads, `scan_en`
  protocol asserted in the scan shift run): [record](runs/release_1_5.rst)
- Release 1.6 candidate, builds A (ebbf08a) and B (713c28e), the loop's
  one read of `I`, laid out again: [record](runs/build_1_6.rst). No
  release run yet.

Each release builds from its own commit.

The RTL was frozen at f005495 and changes only with a reason from a report,
a review or a failing test. Release 1.3's gates have the power report as
theirs (run table, section RTL freeze).

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7` (the flow reads its libraries, LEFs, GDS, RC
settings and GDS merge script where they lie).

## Build and test

```
make ci
```

This runs `signoff run signoff/pebble_ulfe.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching with its audit,
`signoff run --early` on the placed database, the floorplan and scan check,
and the self-test that shows these checks failing on a broken copy of the
design (run table, section CI). The six parts run side by side. A part that
fails does not stop the others, but it fails the target, and the last line
counts the parts (`6 passed, 0 failed`). `.ci/run` installs what is missing
and calls it.

`make signoff` builds everything from the sources to GDS and the hand-off
views, runs `signoff run signoff/pebble_ulfe.toml` in both modes at every
corner, and then the project's own checks. These are the scripts that the
targets table names (the clock and lane checks at SS, TT and FF), the cells
by unit (`scripts/unit_cells.tcl`) and the read-back of the hand-off views
(`make views-check`, with the routing trial of the abstract and the
comparison of every port through the timing models). The run table gives its
run time. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`,
which the sign-off run compares its figures with. It holds build B's
figures (713c28e), from its recording run.

`make clock-report`, `lane-offsets`, `mtbf`, `unit-cells` and
`power-report` run one check on the build folder without building anything,
and `make doc-tables RUN="..."` writes the tables of the specification and
the integration notes from its reports (run table, section Sign-off run
time, on stamps and build folders).

`make mutant-proofs` runs the formal proofs for the surviving mutants
(`scripts/mutant_proofs/run.py`), each against a mutant of the same unit that
must fail, four side by side (`MUTANT_PROOF_JOBS`). It is not part of CI,
because the proofs alone take about as long as CI's aim and could start only
once the RTL checks end. The integration notes (Test, RTL testbench) give
what each proof covers.

`make gating-proofs` (`scripts/mutant_proofs/gating.py`) compares the units
with second clock gates (the tracker with its correlator, the Farrow
resampler and the user buffers) with release 1.2's RTL after the reset,
each with a wrong gate enable as a check that must fail, three side by side
(`GATING_PROOF_JOBS`). The tracker's proof has no verdict within its time
limits, so the target fails. It is not part of CI either. The integration
notes (Test) give what it proves and what it does not.

`make model-selftest` checks the reference model against closed-form
expectations. Its filterbank isolation check fails, so it is not part of CI
(run table, section Reference model self-test).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `pebble_ulfe` |
| tb/ | top-level testbench, model of the history macro |
| model/ | bit-exact reference model, filterbank prototype, case generator |
| tests/cases/ | bench stimulus and expected beats from `model/generate_cases.py` |
| constraints/ | SDC of the `func` and `shift` modes, the flow's own constraints |
| flow/ | the flow's Tcl scripts, one per stage, and its settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table and run records |

`build/` is made by the flow and is never committed.
