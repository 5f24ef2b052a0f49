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

![routed layout](runs/route_release_1_2.png)

The routed block of the release 1.2 run (RTL of f005495, flow of 9115bab):
the macro row on the north edge with the stream window in the middle, the
logic band below it, M3 in red over M2 in green. The core clock tree of the
same database is [runs/clock_tree_release_1_2.png](runs/clock_tree_release_1_2.png)
(`make image-clock`), and its trunk beside release 1.1's is
[runs/trunk_release_1_2.png](runs/trunk_release_1_2.png).

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

The block is signed off. The latest run is that of release 1.2:
`make signoff SIGNOFF_ARGS=--release` on a clean clone of 9115bab, every
stage built in an empty folder, gave **SIGNOFF PASS** with `--release`
([runs/release_1_2.rst](runs/release_1_2.rst)): 29 checks passed, none
failed, and five had nothing to judge (frozen, antenna, rebuilt, levels,
faults). Every one of the project's own checks and the extended read-back of
the hand-off views passed in the same run.
[signoff/pending](signoff/pending) holds no row.

Closed in release 1.2: the core clock's trunk runs on its planned tracks
(every trunk net within 2% of its plan once routed) and its taps reached
the routed repair 4.54 ps apart at SS and 3.56 ps at FF (19.98 and 17.56 ps
in the seventh pass). The insertion at SS fell from 342.0 to 325.1 ps and
the skew from 57.3 to 52.8 ps; hold at FF rose from +3.59 to +5.02 ps and
setup at SS from +5.90 to +6.53 ps. The causes and the trials are in
[runs/clock_trunk_corridor.rst](runs/clock_trunk_corridor.rst).

Closed since release 1.2: each of the five mutants that survived the
sign-off's mutation check is caught by a bench run (one) or proved by
`make mutant-proofs` to change no output of its unit (four). The last of
them, the correlator's `stage_valid` left out of the core reset, changes the
correlator's D in windows that the tracker ignores; a second proof follows
D through the tracker and shows that no such difference reaches an output
of it, and a third (`farrow_wait`) that the user buffers, resampler and NCO
keep the input rule that this proof needs (the integration notes, section
Test). The two placement files seen on this machine hold one design
(section Repeatability).

Open, and not judged by the sign-off command:

- CI takes 23 to 29 minutes (1,530 s in the last landed run, of 7fcf9df;
  1,581 and 1,530 s for `.ci/run` on clean clones of 6895b0a and f1add17
  here) against its aim of 20. Timing-driven global placement alone takes
  about 19 minutes (1,096 s in the seventh pass) and no part of CI can
  start its checks of the placed design before it ends; the early run's
  three longest checks then take about 210 s each, side by side.
- About 50,000 cells: the layout has 98,738 cells without buffers and ties
  (sign-off's ceiling is 150,000); the specification's Planned size gives
  the count by unit and its cause.
- The core clock's trunk is 43 ps over the specification's budget at SS
  (188.0 against 145 ps): the extraction gives the triple-width M6 three
  times the resistance that the budget assumed. The routed repair's trunk
  balance still moves taps that are within 5 ps, and in release 1.2 it
  widened their spread from 4.54 to 5.19 ps at SS, since it reads the
  latest tap again after every swap. By the global route's guide lengths,
  which count whole routing cells, the tap nets and two trunk nets
  (`core_clk_trunk_8_net` +11%, `core_clk_trunk_12_net` +6%) are more than
  5% over their plan; once routed, every one is within 2% or shorter.
- The placement stage does not always write the same file: two clean runs
  of the same synthesis netlist gave two `3_place.odb` files. They hold the
  same design (every instance, location and connection equal), and from
  either one the release's flow gives the same global route; what makes
  2,361 bytes of them differ was not found (section Repeatability).
- The reference model's self-test (`make model-selftest`) fails its
  filterbank isolation check by 2 LSB (section Test command); it is not in CI.
- Release 1.1's timing models hold the block's clock-to-output at the
  constraints' output load of 4 fF only; release 1.2's time every load point
  and pass the extended read-back.

Figures name their run and commit. Mutants come from `.ci/run` on a clean clone of 5328e9b;
bench and coverage come from the
seventh pass's sign-off run (RTL of f005495, bench of 35a7120), and the
release 1.1 and 1.2 runs gave the same. Timing, clock, lane and MTBF
figures come from the release 1.2 run (9115bab).

| target (from the requirements) | measured | run, commit | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | sign-off, bench `workload`, seventh pass, 356ee40 | met |
| tracker: last pilot sample to updated words in at most 24 core cycles | 24 cycles (NCO 3, tracker 21), held by an RTL assertion in every run | bench, seventh pass; design review T2 | met, at the bound |
| about 50,000 cells (T from 6 to 10, T = 6) | 105,708 at synthesis; 98,738 in the layout without buffers and ties, 111,597 with them (no fill or taps) | sign-off `size` and `scripts/cell_mix.tcl`, seventh pass | open (within sign-off's ceiling of 150,000); by unit in the specification's Planned size |
| setup and hold at SS and FF after routing, both modes | setup +6.53 ps at SS; hold +5.02 ps at FF | sign-off, release 1.2 run, 9115bab | met |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1); 54.7% in the layout | floorplan; `scripts/cell_mix.tcl`, seventh pass | met |
| die area of the frozen outline, 50,162.9 um2 | 50,163 um2 | sign-off goal, seventh pass | met |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS: insertion 119.0 to 140.7 ps, worst offset -24.3 ps, skew at most 2.9 ps; FF: insertion 88.2 ps at most, worst offset -16.9 ps | `scripts/lane_offsets.tcl`, release 1.2 run | met |
| core_clk insertion at most 350 ps, skew at most 80 ps, without derates | SS 325.1 and 52.8 ps, TT 258.8 and 40.4 ps, FF 224.4 and 34.3 ps, routed with extracted parasitics | `scripts/clock_report.tcl`, release 1.2 run | met, 24.9 ps under the insertion limit |
| clock slew at most 60 ps at TT | 33.0 ps at most | sign-off `clocks`, release 1.2 run | met |
| synchronizer MTBF over 1,000 years | 3.4e6 years | `scripts/mtbf.tcl`, release 1.2 run | met |
| SLVT at most 32% of cells | 12.6% | `scripts/cell_mix.tcl`, release 1.2 run | met |
| static IR drop under 2.5% per rail | VDD 0.90%, VSS 1.33%, with the workload's power (87.96 mW at TT, of it 67.08 mW in the macros) | sign-off `ir` and `power`, seventh pass | met |
| signals on M1 to M7 | routed on M2 to M7, no router violation | sign-off `routing`, seventh pass | met |
| DRC and LVS | pass (the deck on 104 of 520 windows) | sign-off `drc` and `lvs`, seventh pass | met |
| scan: full scan, 13 chains | 13 chains; the shift simulation passed on every chain of the routed netlist | `scripts/scan_shift/`, seventh pass | met |
| no control output unknown after reset (four-state, with clock gates held off) | none unknown, plain and gated | `scripts/four_state/`, seventh pass | met |
| RTL against the netlist | every register and macro input matched; 21 of 45,824 compare points rest on 20,000 random cycles, not a proof | sign-off `rtl`, seventh pass | met, with that note |
| `signoff run --early` on the placed database | passes in CI | CI of 1a439b9 | met for this stage |
| line and branch coverage 90% | 98.2% lines, 97.1% branches | sign-off, seventh pass | met |
| mutants 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20); the bench run `wide_angle` kills `first_x[71]` of the tracker's CORDIC, and `make mutant-proofs` proves the other survivors equivalent (three of the 30 and the one of the 20) | sign-off `mutants`, `.ci/run` on a clean clone of 5328e9b; `make mutant-proofs`, see its paragraph | met |
| `make signoff` from a clean checkout to a verdict | SIGNOFF PASS, with `--release` | release 1.2 run, 9115bab | met |
| CI (`make ci` through `.ci/run`) within its aim of 20 minutes | 1,530 s | `.ci/run` on a clean clone of f1add17, with an empty HOME | open (global placement alone takes about 19 minutes) |

Open items that the sign-off command judges stand in
[signoff/pending](signoff/pending) with their figures, and the project's own
checks that miss stand there under keys without a colon; it holds none now.

## Release 1.0

Release 1.0 is the commit whose message begins "Release 1.0". Its design,
flow, constraints and checks are those of 356ee40: the commits after it
change only documents and run records (README, `doc/`, `runs/`). A clean
clone of 356ee40, built from an empty folder with
`make signoff SIGNOFF_ARGS=--record`, gave SIGNOFF PASS with every own check
passing (seventh full pass), and `runs/signoff.csv` held that run's figures until release 1.2.
The release's hand-off views are those that `make views` builds from its
routed database: GDS, LEF, Liberty for `func` and `shift` at SS, TT and FF,
the Verilog netlist, SPEF at each corner and the SDC of both modes
(`build/flow/results/`), described in [doc/integration.rst](doc/integration.rst).
`make signoff SIGNOFF_ARGS=--release` on the release commit (f5bf134), in
the same clone with no stage rebuilt, gave **SIGNOFF PASS** with `--release`
(29 checks passed, the record check among them) and every own check passing
([runs/release_1_0.rst](runs/release_1_0.rst)).

What the release leaves open is listed under Status: the CI time, the cell
count against the requirements' figure of about 50,000, and the small
margin of the core clock's insertion at SS.

## Release 1.2

Release 1.2 is commit 9115bab, whose message begins "Release 1.2 flow:". It
keeps the RTL and constraints of release 1.1. It changes the core clock's
trunk and the repair stages around it: the feed from the pin runs off the
trunk's line, global routing routes the trunk first in a corridor of its
own on M6 and balances the taps, the global-route repair and the routed ECO
read the constraints again once their parasitics stand (so that the port
budgets' reference register is the one sign-off picks), slew is repaired
once more after the global-route timing repair, and the ECO keeps 6.5 ps of
setup. It also carries the views work that followed 1.1: timing models
timed at every load point, the read-back's comparison of the models' clock
tree paths with the block's own arrivals, and the routing trial's M8 and M9
supply grid with every supply pin required to join it.

`make signoff SIGNOFF_ARGS=--release` on a clean clone of the release
commit, every stage built in an empty folder, gave **SIGNOFF PASS** with
`--release`, every own check and the extended views read-back passing
([runs/release_1_2.rst](runs/release_1_2.rst)). Releases 1.0 and 1.1 stay
buildable from their commits (f5bf134 and 8121676).

## Release 1.1

Release 1.1 is commit 8121676, whose message begins "Release 1.1:". It keeps the
RTL, constraints and flow up to the routed database of release 1.0. Its
layout is the one its own release run built, whose detailed routing came
out slightly apart from the seventh pass's (see Repeatability). It changes
the hand-off views and their read-back (`make views-check`):

- The timing models are no longer written by `write_timing_model`, which
  left the derates out and gave each output one arc. Each mode and corner has
  a late and an early library, timed from the block itself with its derates
  at every table point, with setup and hold depending on the slew at the
  data and clock pins. The read-back compares every port in both modes at
  SS, TT and FF against the block's own sign-off timing and fails on any
  optimism; release 1.0's models fail it on all 1,166 figures
  ([runs/timing_models.rst](runs/timing_models.rst)).
- The read-back routes two copies of the LEF abstract side by side in a test
  top with OpenROAD. The abstract of release 1.0 was right: the DRT-0073 of
  the earlier trial came from blocks placed off the 0.048 um grid on which
  the pins meet the chip's tracks, which the integration notes now give
  ([runs/abstract_routing_trial.rst](runs/abstract_routing_trial.rst)).
- The integration notes were read against the released database. The pin
  table and scan chain table are written from the release's abstract and
  chain file by `make doc-tables`, the insertion table gives derated
  arrivals at SS, TT and FF (it mixed derated and plain figures), and the
  clock and lane checks run at TT too.

`make signoff SIGNOFF_ARGS=--release` on a clean clone of the release
commit (8121676), every stage built in an empty folder, gave **SIGNOFF
PASS** with `--release`, every own check and the extended views read-back
passing ([runs/release_1_1.rst](runs/release_1_1.rst)). The release's models
hold the block's clock-to-output at the constraints' 4 fF only; the flow
after the release times every load point and is not released yet.

## Repeatability

Every stage that was repeated on this machine gave the same design from the
same inputs. The CI run of cec1ad4, the release 1.1 run and the release 1.2 run
gave the same `1_synth.v` (6352a9d5) and the same `3_place.odb`
(af05613b). A release-style run of 6c44178 on the same day as the release
1.2 run, from the same synthesis netlist and placement script, gave
`3_place.odb` 38c54bbb, the file of the other machine's build below. The
two files differ in 2,361 bytes of internal data that the database's
interface does not show: `scripts/odb_content.tcl` dumps every instance
with its id, master, location and orientation and every net with its pins
in order, and the two dumps are equal, as are those of the two clock-tree
databases. The global-route stage of the release's flow, run twice from
each of the two clock-tree databases, repeated itself byte for byte each
time, and from the other run's clock tree gave the release's global route
as the dumps see it. That run's different layout (taps 6.36 against 4.54 ps
apart at SS before the routed repair) came from its flow, whose tap balance
allowed 0.3 ps where the release allows 1 ps, not from its placement
([runs/repeatability.rst](runs/repeatability.rst)). What makes the
placement stage write one file or the other was not found. Global
routing run again from the clock-tree database of the release 1.1 run gave
its `5_1_grt.odb` byte for byte (99d24662), and detailed routing run again
from its global route gave its `5_2_route.odb` byte for byte, once at the
pinned 8 threads and once at 4 (99d3af6d, 782,917 um, 1,132,653 vias, 30
and 55 minutes). The detailed router therefore repeats from one database,
at either thread count ([runs/repeatability.rst](runs/repeatability.rst)).

Between earlier builds one thing did not repeat. The seventh pass's global-route database
(04211c4c) differs from the release run's in one place only: the order of
the pins, and of the guides, of `net21311`, the net behind a wire buffer
that the repair after global routing inserted. Every report of the two
runs is equal. That order was the only difference in what detailed routing
read, and it came out 12 um and 251 vias apart, which moved the sign-off
figures. The seventh pass's clock-tree database was overwritten later, so
whether that order came from its run or from its machine cannot be told
from what is kept; the one repeat on this machine came out exactly. A build
of 6b1cb11 on another machine of the same kind has the same `1_synth.v`
(6352a9d5) and the other placement file (38c54bbb), which holds the same
design as ours; its later stages ran the flow of 6b1cb11 and were not
compared.

Release 1.2 reads the constraints again after the parasitics in the
routed repair and in the global-route repair, and keeps 6.5 ps of setup
margin: its ECO read +6.5 and +5.0 ps in its own session and sign-off +6.53
and +5.02 ps. The paragraph below is about the flow of releases 1.0 and
1.1.

Over the three known clean builds of this flow, sign-off read setup at SS
of +5.00, +5.39 and +5.90 ps and hold at FF of +4.46, +3.45 and +3.59 ps,
a spread of about 1 ps each. The routed repair keeps 5 ps of margin on
both, and setup ended at or above it every time, but hold never did. The
repair times the block with SS and FF loaded in one session and reads the
constraints before the routed parasitics. The port budgets count from the
clock pin nearest the mean arrival, which the constraints pick from what
is loaded when they are read, so the repair took `u_nco.cosine_partial[16]`
as reference where sign-off, one corner at a time and with the parasitics
first, takes `u_pfb.block_q[20]`. On the release 1.1 database the worst
hold at FF is then 5.10 ps in the repair's session (on a shift path of the
resampler) and 3.59 ps in sign-off's (from `m_axis_tready` into
`u_axis_out.beat_credit`); a session of the flow that loads the database as
sign-off does reads the same 3.59 ps. The repair's own hold moves also ran
out in that run: its last pass left five endpoints under the margin with
no swap that kept setup, and only the slowed launch leaves took them over
it. Reading the constraints after the parasitics, corner by corner as
sign-off does, and a hold repair that can insert delay cells with an
incremental route, are what would reach the margin.

## RTL freeze

The RTL is frozen at commit f005495: `rtl/` and the model have not changed
since. The bench gained a reset-value test of every register with a
documented reset value at 35a7120. At the floorplan of that RTL the cells
measure 14,865.9 um2 after the scan swap and the 22 macros 10,334.1 um2, so
the starting utilization of 53% gives a core of 506.088 x 93.960 um
(47,552.0 um2) and, with 2.16 um margins, a die of 510.408 x 98.280 um, or
50,162.9 um2 (`reports/2_1_floorplan.txt`). The sign-off configuration holds
that die area as a goal on `die_area_um2`. From here on an RTL change needs a
reason from a report, a review or a failing test. A registered copy of the
core reset per unit, whose reason is the clock stage's setup report of the
third pass, is kept on the branch `reset` and not merged: the routed block
closes setup without it.

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7` (the flow reads its libraries, LEFs, GDS, RC
settings and GDS merge script where they lie).

## Test command

```
make ci
```

This runs `signoff run signoff/pebble_ulfe.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching with its audit
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, the
floorplan and scan check (utilization, keep-outs, pin sides, macro
orientation, the 13 chains), and the self-test that shows these checks failing
on a broken copy of the design. `.ci/run` installs what is missing and calls
it.

`make signoff` builds everything from the sources to GDS and the hand-off
views, runs `signoff run signoff/pebble_ulfe.toml` in both modes at every
corner, and then the project's own checks: clock insertion and skew
(`scripts/clock_report.tcl`) and per-lane offsets (`scripts/lane_offsets.tcl`)
at SS, TT and FF, the synchronizer MTBF (`scripts/mtbf.tcl`), the cell mix and
utilization (`scripts/cell_mix.tcl`), the cells by unit
(`scripts/unit_cells.tcl`), the scan shift simulation (`scripts/scan_shift/`),
the four-state reset simulation (`scripts/four_state/`) and the read-back of
the hand-off views (`make views-check`, with the routing trial of the
abstract and the comparison of every port through the timing models). At 8 threads the whole run, from an
empty build folder, took 8,704 s in the seventh pass and 10,307 s in the
release 1.2 run, which shared the machine with another run; detailed routing takes
30 to 40 minutes of it at 21 GB. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which the sign-off run compares its figures with;
it now holds the release 1.2 run's figures.

`make clock-report`, `lane-offsets`, `mtbf` and `unit-cells` run one of these
checks on whatever routed database the build folder holds, without building
anything. `make doc-tables RUN="..."` then writes the tables of the
specification and the integration notes from that folder's reports, with RUN
naming the run in the text. Each content stamp lists the previous stage's
stamp by its path, so a target that depends on the stage chain, such as
`make image-routed` or `make image-clock`, rebuilds from synthesis if
`FLOW_DIR` names a folder by another path than the one that built it; run
such targets from the checkout that built the folder.

`make mutant-proofs` runs the formal proofs for the mutants that survive the
sign-off's mutation check (`scripts/mutant_proofs/run.py`), each against a
mutant of the same unit that must fail, in `build/mutant_proofs`, four
proofs side by side (`MUTANT_PROOF_JOBS`). On a clean clone of 3872fdb all
18 proofs passed in 19 minutes (67 minutes of processor time), with
nothing else running. It is not part of CI: the proofs alone take about as
long as CI's aim of 20 minutes, and beside the flow they could start only
once the RTL checks end, which would make CI later. The integration notes
(Test, RTL testbench) give what each proof covers.

`make model-selftest` (`tests/model_selftest.py`, under a second) checks the
reference model against closed-form expectations: filterbank gain and
isolation, NCO derotation, CORDIC angle, Farrow interpolation, loop sign, and
that a broken coefficient table is refused. It is not part of CI because its
filterbank check fails and stays in as a miss: a tone at user 0's centre
reaches users 1 and 3 at up to 4 LSB in I and Q (amplitude 8,000), against the
check's bound of 2 LSB, which dates from before the filterbank went to six
taps per branch. The specification sets no isolation figure for the
filterbank, so neither the check nor the coefficients were changed. Its
package check broke on the same change (it edited a coefficient that the
six-tap table no longer has) and now breaks the table's first value instead.

## CI

The six parts of `make ci` run side by side under `make -j`. Signoff's RTL
checks start together with synthesis, the two audits and the early run start
when placement ends, and the floorplan check and the self-test start when the
chains are stitched. A part that fails does not stop the others, but it fails
the target. The last line counts the parts (`6 passed, 0 failed`).

Threads are set in `flow/config.mk` for the 15 cores of the CI machine:

| setting | threads | used by |
|---|---|---|
| `THREADS` | 8 | each flow stage |
| `RTL_THREADS` | 6 | `signoff run --only lock,design,bench,coverage,mutants` |
| `EARLY_THREADS` | 3 | `signoff run --early` |
| `CHECK_THREADS` | 1 | each run of the audit, the floorplan check and the self-test |

The RTL checks end while placement is still running, so no more than 14
threads are asked for at any time.

The self-test works on a small copy of the stitched database.
`flow/selftest.tcl` keeps the flops, buffers, inverters, clock gates, taps and
macros (38,561 instances), so that the chains, the scan enable and the clock
paths stay whole, and it removes the straps of the grid. It writes this copy
and a broken twin of it, with a macro turned and pushed into the cells, a tap
off its supply, a lane pin on the east edge, a core chain crossed with lane
0's chain and two constraints that miss. Both copies go through the audit in
both modes and through the floorplan check. `flow/selftest_verdict.sh` then
wants the message of each fault from the broken copy and not from the good
one, more unconstrained endpoints on the broken copy than on the good one (the
cut leaves about 12,300 in both), and a failed grid check on both copies,
which have no straps.

A clean clone of commit 54287dd, run the same way beside the third full
pass's clock stage and global routing (8 threads), passed all six parts in
1,629 s. A clean clone of commit 86af4f4, run as CI runs it (`env -i`, an empty HOME,
`bash .ci/run`), passed all six parts in 1,835 s. The machine was shared with
a second flow run of 8 threads and other jobs. While the RTL checks ran, the
load average was 15 to 26 with 14 to 15 of the 15 cores busy, during
placement it was 10 to 16 with 6 to 13 cores busy, and it fell to about 6 by
the end. The parts took:

| part | time in that run | before these changes |
|---|---|---|
| setup, synthesis, floorplan and grid | 206 s | 193 s |
| placement (global placement alone) | 1,412 s (1,304 s) | 1,618 s (1,456 s) |
| scan stitching | 81 s | 119 s |
| audit, func and shift | 154 s and 46 s, beside scan stitching | 212 s and 71 s |
| `signoff run --early` | 217 s at 3 jobs, beside scan stitching | 299 s at 2 jobs |
| floorplan and scan check | 6 s | 98 s |
| self-test | 26 s | 423 s |
| RTL checks | 575 s at 6 jobs, beside synthesis and placement | 1,133 s at 2 jobs |
| whole run | 1,835 s | |

The right-hand column gives each part run alone on the build of commit
1519481, the flow stages at 4 threads and the checks at 1 thread, on the same
shared machine (load average 3 to 20). The floorplan check traced every scan
enable and clock net once for each flop on it, and now traces each net once.
The self-test judged a full copy, and the grid check alone took over two
minutes of its func audit. The path through the run is now synthesis,
placement and the early run. In that run, the first timing-driven pass of
global placement spent 14 minutes rebuffering 99,285 pins.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pebble_ulfe` |
| tb/ | the top-level testbench and the model of the history macro |
| model/ | the bit-exact reference model, the filterbank prototype and the case generator |
| tests/cases/ | bench stimulus and expected beats, generated by `model/generate_cases.py` |
| constraints/ | SDC for the `func` and `shift` modes, and the flow's own constraints |
| flow/ | the flow's Tcl scripts, one per stage, and its settings |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs and the record of each run that decided something |

`build/` is made by the flow and is never committed.
