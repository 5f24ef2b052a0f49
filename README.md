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

![Routed layout of release 1.5](runs/route_release_1_5.png)

The routed block of release 1.5 (7cc93ee): macro row on the north edge
around the stream window, logic band below (M3 red over M2 green). Its
[core clock tree](runs/clock_tree_release_1_5.png) comes from
`make image-clock`.

The [specification](doc/specification.rst) is the plan, and the
[interface](doc/interface.rst), [design review](doc/design_review.rst) and
[integration notes](doc/integration.rst) go with it. The
[run table](runs/README.rst) links the record of every run that decided
something.

## Status

Release 1.5 (7cc93ee) is the block's signed-off state: `make signoff
SIGNOFF_ARGS=--release` on a clean checkout gave **SIGNOFF PASS** with
`--release` (29 passed), and every own check and the views read-back passed
([Release 1.5](runs/release_1_5.rst), which says how the stages were built).
The figures below come from that run. It has release 1.4's RTL, placement
and clock trees. Since release 1.4 (5516c84):

- Global routing repairs the scan chain heads behind `scan_in[0]` to
  `scan_in[7]` with 30 ps of hold beyond sign-off's, since routing took
  about 18 ps from them in release 1.4. Hold at FF is +6.12 ps, over the
  release's margin of +5 ps (release 1.4: +2.42).
- The scan shift simulation enters and leaves shift by the test protocol
  and asserts its conditions, among them the shift constraints' multicycle
  of 2 from `scan_en` into the lanes' falling-edge capture flops.
  `make scan-shift-selftest` (in the own checks) must see that assertion
  fail when `scan_en` moves while the clocks pulse.
- `lane_drain_1` is proved with a lemma on the lane's lock delay, and
  `lane_drain_0_after_reset` proves that no stale entry of lane 0 is
  loaded outside core reset.

Since release 1.3 (07da07b), in release 1.4: a lane logic reset no longer
clocks the lane FIFO entries; an instant that starts after a loss of its
user starts without lock; `scan_en` is timed in shift against `core_clk`
into every scan enable, with a buffer tree built by location, and held at
0 in function; the testbench has `lane_reset_run` and `loss_lock`.

After release 1.5, the testbench alone changed (no RTL, constraint or flow
change, so the release's layout and figures stand): `reg_reset` reads back
`PILOT_CONTROL`, and the new test `ratio_clamp` checks the pilot windows
with the loop open and closed and `RATIO` at exactly its clamp on both
sides of each bound. `make rtl-checks` at d7b2867 passed with it: bench
20 of 20 runs (20.3 s of simulation), coverage, and mutants 28 of 30 and
19 of 20, the release's figures.

Open, and not judged by the sign-off command:

- `core_clk` insertion at SS is 343.5 ps and its skew 75.6 ps, within the
  specification's 350 and 80 ps but over release 1.3's 330.2 and 52.1 ps.
  The latest path runs through a correlator entry's second clock gate
  (48.7 ps against its share of 30 ps), and the routed repair's insertion
  trim made no move, since its first move cost hold before the hold pass
  ([release record](runs/release_1_5.rst), section The core clock).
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
| about 50,000 cells (T from 6 to 10, T = 6) | 104,701 at synthesis, 98,055 in the layout without buffers and ties | sign-off `size` | open (ceiling 150,000) |
| standard-cell power at TT, workload activity, at least 15% below release 1.2 (20.835 mW) | 17.128 mW, -17.79% | sign-off `power`, `make power-report` | met |
| setup and hold at SS and FF after routing, both modes (func with `scan_en` at 0; shift with `scan_en` into every scan enable, its multicycle into the lanes' falling-edge capture flops asserted by the scan shift simulation), +5 ps in a release | setup +6.55 ps at SS (func), +518.7 ps at SS (shift); hold +6.12 ps at FF (both modes) | sign-off | met, with the release margin |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1), 54.7% in the layout | floorplan, `scripts/cell_mix.tcl` | met |
| die area of the frozen outline, 50,162.9 um2 | 50,163 um2 | sign-off goal | met |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS insertion 118.4 to 131.3 ps, worst offset -18.0 ps, skew at most 3.3 ps. FF insertion 86.2 ps at most | `scripts/lane_offsets.tcl` | met |
| core_clk insertion at most 350 ps, skew at most 80 ps, without derates | SS 343.5 and 75.6 ps, TT 271.2 and 55.3 ps, FF 236.2 and 47.0 ps, routed and extracted | `scripts/clock_report.tcl` | met (release 1.3: 330.2 and 52.1 ps at SS) |
| clock slew at most 60 ps at TT | 34.9 ps at most | sign-off `clocks` | met |
| synchronizer MTBF over 1,000 years | 3.6e6 years | `scripts/mtbf.tcl` | met |
| SLVT at most 32% of cells | 12.1% | `scripts/cell_mix.tcl` | met |
| static IR drop under 2.5% per rail | 1.32% on the worst rail at the workload's 84.22 mW (TT) | sign-off `ir` and `power` | met |
| signals on M1 to M7 | M2 to M7, no router violation | sign-off `routing` | met |
| DRC and LVS | pass | sign-off `drc` and `lvs` | met |
| scan: full scan, 13 chains | 13 chains, shift simulation passed on every chain of the routed netlist, entered and left by the test protocol with its assertions (self-test fails as it must) | `scripts/scan_shift/` | met |
| no control output unknown after reset (four-state, clock gates held off) | none, plain and gated | `scripts/four_state/` | met |
| RTL against the netlist | every register and macro input matched (24 of 45,839 points by 20,000 random cycles) | sign-off `rtl` | met, with that note |
| `signoff run --early` on the placed database | passes in CI | `.ci/run` on a clean clone of 52cfeaf | met for this stage |
| line and branch coverage 90% | 98.4% lines, 96.7% branches | sign-off | met |
| mutants 85% of 30, 70% of 20 in control | 93% (28 of 30), 95% (19 of 20); `make mutant-proofs` fails on `lane_drain_0` (run on this RTL: the lane proofs, `nco_hold` and `farrow_wait` with their checks, 11 of 12 passed; the others not) | sign-off `mutants` | met |
| `make signoff` from a clean checkout to a verdict | SIGNOFF PASS with `--release`, 29 checks | release 1.5 | met |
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
which the sign-off run compares its figures with. It holds release 1.5's
figures (recorded from its build before the release run; see its record).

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
