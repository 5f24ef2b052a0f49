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

![routed layout](runs/route_sixth_pass.png)

The routed block of the sixth full pass (RTL of f005495, flow of 9c86796):
the macro row on the north edge with the stream window in the middle, the
logic band below it, M3 in red over M2 in green.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

The block is not signed off. The last verdict is **SIGNOFF FAIL** from
`make signoff SIGNOFF_ARGS=--record` on a clean clone of 9c86796
([sixth full pass](runs/sixth_full_pass.rst)): 27 checks passed, among them
clocks, drc, lvs, routing, rtl, equiv, gatesim, power, ir and electrical, and
one failed:

- slack: hold at FF is -3.78 ps on 4 scan shift paths in both modes, between
  flops on neighbouring clock bins, whose taps the routed trunk puts 37 ps
  apart at FF (`u_axis_out.entry[0].slice[2].stored[0]` to
  `u_axis_out.entry[1].slice[3].stored[35]`).

The stages of that pass from the clock stage to finish ran from the main
checkout at 9c86796 in a separate build folder and were taken into the build
folder with the content stamps that the clean clone wrote (see the record).
Setup met +5.6 ps at SS after the ECO stage's threshold swaps. The
project's own checks of that run are listed in the table. The previous
pass's misses (hold at the core inputs, clock slew at TT) are closed.

Figures name their run and commit. Bench, coverage and mutants come from the
sixth pass's sign-off run (RTL of f005495, bench of 35a7120).

| target (from the requirements) | measured | run, commit | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | sign-off, bench `workload`, sixth pass, 9c86796 | met |
| tracker: last pilot sample to updated words in at most 24 core cycles | 24 cycles (NCO 3, tracker 21), held by an RTL assertion in every run | bench, sixth pass; design review T2 | met, at the bound |
| about 50,000 cells (T from 6 to 10, T = 6) | 105,708 at synthesis; 98,738 in the layout without buffers and ties, 111,561 with them (no fill or taps) | sign-off `size` and `scripts/cell_mix.tcl`, sixth pass | open (within sign-off's ceiling of 150,000); by unit in the specification's Planned size |
| setup and hold at SS and FF after routing, both modes | setup +5.6 ps at SS; hold -3.78 ps at FF on 4 scan shift paths | sign-off, sixth pass, 9c86796 | open (hold) |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1); 54.7% in the layout | floorplan; `scripts/cell_mix.tcl`, sixth pass | met |
| die area of the frozen outline, 50,162.9 um2 | 50,163 um2 | sign-off goal, sixth pass | met |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS: insertion 118.3 to 141.6 ps, worst offset -24.4 ps, skew at most 2.2 ps; FF: 88.6 ps at most | `scripts/lane_offsets.tcl`, sixth pass | met |
| core_clk insertion at most 350 ps, skew at most 80 ps, without derates | SS 335.0 and 59.8 ps, FF 238.4 and 43.0 ps, routed with extracted parasitics | `scripts/clock_report.tcl`, sixth pass | met |
| clock slew at most 60 ps at TT | 33.3 ps at most | sign-off `clocks`, sixth pass | met |
| synchronizer MTBF over 1,000 years | 3.2e6 years | `scripts/mtbf.tcl`, sixth pass | met |
| SLVT at most 32% of cells | 13.1% | `scripts/cell_mix.tcl`, sixth pass | met |
| static IR drop under 2.5% per rail | VDD 0.94%, VSS 1.33%, with the workload's power (88.02 mW at TT, of it 67.09 mW in the macros) | sign-off `ir` and `power`, sixth pass | met |
| signals on M1 to M7 | routed on M2 to M7, no router violation | sign-off `routing`, sixth pass | met |
| DRC and LVS | pass (the deck on 104 of 520 windows) | sign-off `drc` and `lvs`, sixth pass | met |
| scan: full scan, 13 chains | 13 chains; the shift simulation passed on every chain of the routed netlist | `scripts/scan_shift/`, sixth pass | met |
| no control output unknown after reset (four-state, with clock gates held off) | none unknown, plain and gated | `scripts/four_state/`, sixth pass | met |
| RTL against the netlist | every register and macro input matched; 16 of 45,824 compare points rest on 20,000 random cycles, not a proof | sign-off `rtl`, sixth pass | met, with that note |
| `signoff run --early` on the placed database | passes in CI | CI of 1a439b9 | met for this stage |
| line and branch coverage 90% | 98.2% lines, 97.1% branches | sign-off, sixth pass | met |
| mutants 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | sign-off, sixth pass | met |
| `make signoff` from a clean checkout to a verdict | SIGNOFF FAIL, one miss | sixth pass, 9c86796 | done; the block is open |
| CI (`make ci` through `.ci/run`) within its aim of 20 minutes | 1,843 s | CI of 1a439b9 | open (placement alone takes about 20 minutes) |

Open items that the sign-off command judges stand in
[signoff/pending](signoff/pending) with their figures, and the project's own
checks that miss stand there under keys without a colon.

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
at SS and FF, the synchronizer MTBF (`scripts/mtbf.tcl`), the cell mix and
utilization (`scripts/cell_mix.tcl`), the cells by unit
(`scripts/unit_cells.tcl`), the scan shift simulation (`scripts/scan_shift/`),
the four-state reset simulation (`scripts/four_state/`) and the read-back of
the hand-off views (`make views-check`). At 8 threads the stages from
the extraction of the routed block to the end took 85 minutes in the fifth
pass, and detailed routing takes 30 to 40 minutes at 21 GB. `make signoff SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, which the sign-off run compares its figures with.

`make clock-report`, `lane-offsets`, `mtbf` and `unit-cells` run one of these
checks on whatever routed database the build folder holds, without building
anything. `make doc-tables RUN="..."` then writes the tables of the
specification and the integration notes from that folder's reports, with RUN
naming the run in the text.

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
