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

![Routed layout of the release 1.2 run](runs/route_release_1_2.png)

The routed block of the release 1.2 run (RTL of f005495, flow of 9115bab),
with the macro row on the north edge around the stream window and the logic
band below (M3 red over M2 green). The same database's
[core clock tree](runs/clock_tree_release_1_2.png) (`make image-clock`) and
its [trunk beside release 1.1's](runs/trunk_release_1_2.png) are drawn too.

The [specification](doc/specification.rst) is the plan, and the
[interface](doc/interface.rst), [design review](doc/design_review.rst) and
[integration notes](doc/integration.rst) go with it. The
[run table](runs/README.rst) links the record of every run that decided
something.

## Status

The block is signed off. `make signoff SIGNOFF_ARGS=--release` on a clean
clone of 9115bab, every stage built in an empty folder, gave **SIGNOFF PASS**
with `--release` (29 checks passed, five had nothing to judge), and every own
check and the extended views read-back passed
([Release 1.2](runs/release_1_2.rst)). The sign-off's
[open items](signoff/pending), where own checks that miss stand under keys
without a colon, hold no row.

Closed in release 1.2: the core clock's trunk runs on its planned tracks
(every trunk net within 2% of its plan once routed), and its taps reached the
routed repair 4.54 ps apart at SS and 3.56 ps at FF (19.98 and 17.56 ps in
the seventh pass). At SS the insertion fell from 342.0 to 325.1 ps and the
skew from 57.3 to 52.8 ps, and setup rose from +5.90 to +6.53 ps, hold at FF
from +3.59 to +5.02 ps ([Core clock trunk](runs/clock_trunk_corridor.rst)).

Closed since release 1.2: each of the five mutants that survived the
sign-off's mutation check is caught by a bench run (one) or proved by
`make mutant-proofs` to change no output of its unit (four). The last, the
correlator's `stage_valid` left out of the core reset, is proved through the
tracker's outputs (integration notes, section Test). The two placement
files seen on this machine hold one design
([Repeatability of the flow](runs/repeatability.rst)).

Open, and not judged by the sign-off command:

- CI takes 23 to 29 minutes against its aim of 20, because timing-driven
  global placement alone takes about 19 minutes and no check of the placed
  design can start before it ends (run table, section CI).
- About 50,000 cells: the layout has 98,738 without buffers and ties. The
  specification's Planned size gives the count by unit and its cause.
- The core clock's latest pin is 5.1 ps over the specification's
  insertion budget at SS, on its leaf (9.1 ps over), and the trunk is
  within its share. The routed repair's
  trunk balance reads the latest tap again after every swap, and in release
  1.2 it widened the taps' spread from 4.54 to 5.19 ps at SS. Global
  routing's guide lengths count whole routing cells and put the tap nets and
  two trunk nets (`core_clk_trunk_8_net` +11%, `core_clk_trunk_12_net` +6%)
  more than 5% over plan. Once routed, every one is within 2% or shorter.
- Two clean runs of the same synthesis netlist gave two `3_place.odb` files.
  They hold the same design and lead to the same global route, and what
  makes 2,361 bytes of them differ was not found.
- The reference model's self-test (`make model-selftest`) fails its
  filterbank isolation check by 2 LSB and is not in CI.
- Release 1.1's timing models hold the clock-to-output at the constraints'
  4 fF only. Release 1.2's time every load point.

In the table "seventh pass" is that pass's sign-off run of 356ee40 (RTL of
f005495, bench of 35a7120), whose bench and coverage figures the release
runs repeated, and "release 1.2" is the release run of 9115bab.

| target (requirements) | measured | run | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | sign-off, bench `workload`, seventh pass | met |
| tracker: last pilot sample to updated words in at most 24 core cycles | 24 cycles (NCO 3, tracker 21), held by an RTL assertion in every run | bench, seventh pass, design review T2 | met, at the bound |
| about 50,000 cells (T from 6 to 10, T = 6) | 105,708 at synthesis, 98,738 in the layout without buffers and ties, 111,597 with them (no fill or taps) | sign-off `size`, `scripts/cell_mix.tcl`, seventh pass | open (sign-off's ceiling 150,000) |
| setup and hold at SS and FF after routing, both modes | setup +6.53 ps at SS, hold +5.02 ps at FF | sign-off, release 1.2 | met |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1), 54.7% in the layout | floorplan, `scripts/cell_mix.tcl`, seventh pass | met |
| die area of the frozen outline, 50,162.9 um2 | 50,163 um2 | sign-off goal, seventh pass | met |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS insertion 119.0 to 140.7 ps, worst offset -24.3 ps, skew at most 2.9 ps. FF insertion 88.2 ps at most, worst offset -16.9 ps | `scripts/lane_offsets.tcl`, release 1.2 | met |
| core_clk insertion at most 350 ps, skew at most 80 ps, without derates | SS 325.1 and 52.8 ps, TT 258.8 and 40.4 ps, FF 224.4 and 34.3 ps, routed and extracted | `scripts/clock_report.tcl`, release 1.2 | met, 24.9 ps under the insertion limit |
| clock slew at most 60 ps at TT | 33.0 ps at most | sign-off `clocks`, release 1.2 | met |
| synchronizer MTBF over 1,000 years | 3.4e6 years | `scripts/mtbf.tcl`, release 1.2 | met |
| SLVT at most 32% of cells | 12.6% | `scripts/cell_mix.tcl`, release 1.2 | met |
| static IR drop under 2.5% per rail | VDD 0.90%, VSS 1.33% at the workload's 87.96 mW (TT), 67.08 mW of it in the macros | sign-off `ir` and `power`, seventh pass | met |
| signals on M1 to M7 | M2 to M7, no router violation | sign-off `routing`, seventh pass | met |
| DRC and LVS | pass (the deck on 104 of 520 windows) | sign-off `drc` and `lvs`, seventh pass | met |
| scan: full scan, 13 chains | 13 chains, shift simulation passed on every chain of the routed netlist | `scripts/scan_shift/`, seventh pass | met |
| no control output unknown after reset (four-state, clock gates held off) | none, plain and gated | `scripts/four_state/`, seventh pass | met |
| RTL against the netlist | every register and macro input matched, 21 of 45,824 compare points rest on 20,000 random cycles, not a proof | sign-off `rtl`, seventh pass | met, with that note |
| `signoff run --early` on the placed database | passes in CI | CI of 1a439b9 | met for this stage |
| line and branch coverage 90% | 98.2% lines, 97.1% branches | sign-off, seventh pass | met |
| mutants 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20). `wide_angle` kills `first_x[71]` of the tracker's CORDIC, and `make mutant-proofs` proves the other survivors equivalent (three of the 30, the one of the 20) | sign-off `mutants` by `.ci/run` on a clean clone of 5328e9b, `make mutant-proofs` | met |
| `make signoff` from a clean checkout to a verdict | SIGNOFF PASS, with `--release` | release 1.2 | met |
| CI (`make ci` through `.ci/run`) within its aim of 20 minutes | 1,530 s | `.ci/run` on a clean clone of f1add17, empty HOME | open (global placement alone takes about 19 minutes) |

## Releases

- Release 1.0, commit f5bf134 (design and flow of 356ee40):
  [record](runs/release_1_0.rst)
- Release 1.1, commit 8121676 (timing models and views read-back):
  [record](runs/release_1_1.rst)
- Release 1.2, commit 9115bab (core clock trunk and its repairs):
  [record](runs/release_1_2.rst)

Each release builds from its own commit.

The RTL is frozen at f005495. From here on an RTL change needs a reason from
a report, a review or a failing test (run table, section RTL freeze).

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
which the sign-off run compares its figures with. It holds the release 1.2
run's figures.

`make clock-report`, `lane-offsets`, `mtbf` and `unit-cells` run one check on
the routed database of the build folder without building anything, and
`make doc-tables RUN="..."` writes the tables of the specification and the
integration notes from its reports, with RUN naming the run in the text.
Each content stamp lists the previous stage's stamp by its path, so a target that depends on the stage chain, such as
`make image-routed` or `make image-clock`, rebuilds from synthesis if
`FLOW_DIR` names a folder by another path than the one that built it. Run
such targets from the checkout that built the folder.

`make mutant-proofs` runs the formal proofs for the surviving mutants
(`scripts/mutant_proofs/run.py`), each against a mutant of the same unit that
must fail, four side by side (`MUTANT_PROOF_JOBS`). It is not part of CI,
because the proofs alone take about as long as CI's aim and could start only
once the RTL checks end. The integration notes (Test, RTL testbench) give
what each proof covers.

`make gating-proofs` (`scripts/mutant_proofs/gating.py`) proves that the
units with second clock gates (the tracker with its correlator, the Farrow
resampler and the user buffers) give the same outputs as release 1.2's RTL
after the reset, each with a wrong gate enable as a check that must fail,
three side by side (`GATING_PROOF_JOBS`). It is not part of CI either. The
integration notes (Test) give what it proves and what it does not.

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
