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

![routed layout](runs/route_third_pass.png)

The routed block of the third full pass (RTL of f005495, flow of fd0c3cc):
the macro row on the north edge with the stream window in the middle, the
logic band below it, M3 in red over M2 in green, the clock trunk on M6.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

The block is not signed off. The last sign-off verdict is **SIGNOFF FAIL**,
from the steps of `make signoff` on a clean checkout of commit 56dddb4, with
18 checks passed and 10 failed (gatesim, rtl, routing, power, ir, drc, slack,
clocks, electrical, sdc), and the project's own clock and MTBF checks missed
([second full pass](runs/second_full_pass.rst)). Every miss stands in
[signoff/pending](signoff/pending) with its figure and cause.

The causes of those misses are fixed in the flow since, and a third full pass
of the frozen RTL has run with the fixes to global routing
([third full pass](runs/third_full_pass.rst), flow of fd0c3cc): bus ports in
the netlists (gatesim passes on the synthesized one), flops named after the
RTL's array entries, the outline frozen, a wire model fitted to the routes,
synchronizer stages side by side on one clock leaf, scan chains that end by
their ports and follow the clock leaves (846 hold buffers against 11,406),
and a rebuilt core clock tree (277.4 ps insertion and 65.0 ps skew at SS at
its clock stage, against 721.1 and 272.3 ps routed before). Global routing
has no overflow and reads -35.8 ps of setup on 162 endpoints after repair.
Detailed routing ended with 6 violations, all at the `core_clk` pin, and the
flow's extraction of the routed database reads -6.1 ps of setup (TNS
-8.2 ps) at SS and -5.7 ps of hold at FF, against -88.2 and -8.9 ps read by
sign-off at 56dddb4.
The largest group of setup misses starts at the core reset's last
synchronizer stage, which fans out across the tracker; its fix is a
registered copy of the reset per unit, an RTL change that is open. The ECO stage repairs the routed misses (setup +6.4 ps, hold +5.4 ps, with
32 threshold swaps, one size-up and 19 hold buffers), but its detailed
routing started with every net unrouted and was stopped, so it stands outside
the chain to the final database for now. The sign-off run of this
pass (`make signoff` in the main checkout at f1739ae, on the routed database
of fd0c3cc's flow) reads setup -6.15 ps on 2 endpoints at SS and hold
-5.7 ps on 7 at FF, and passes port skew, clock slew, the scan output budgets
and the pin DRC that failed at 56dddb4. The clock stage's new nets share
their names with their cells, which stops gate-level simulation, power and
IR drop on the final netlist and leaves 1,227 nets without parasitics; the
names are fixed in the flow but not yet rerun. The same names stop the RTL
comparison, equivalence, structure and crossing checks, so that run's verdict
is SIGNOFF FAIL with 15 checks passed.

Figures name their commit. Bench, coverage and mutants passed again in the
sign-off run at 56dddb4 (the RTL of f005495); the routed figures come from
that run, with the flow of 56dddb4, unless a row names the third pass.

| target (from the requirements) | measured | run, commit | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | sign-off run, bench `workload`, 56dddb4 | closed |
| tracker: last pilot sample to updated words in at most 24 core cycles | 24 cycles (NCO 3, tracker 21), held by an RTL assertion in every run | bench, 56dddb4; design review T2 | closed in RTL, at the bound |
| about 50,000 cells (T from 6 to 10, T = 6) | 104,900 at synthesis, 118,533 routed (no fill or taps), by unit in the specification's Planned size | `make unit-cells`, 56dddb4 | open (within signoff's ceiling of 1.5 x 100,000) |
| setup and hold at SS and FF after routing, both modes | third pass, sign-off: setup -6.15 ps at SS (2 endpoints), scan outputs met, hold -5.7 ps at FF (7 endpoints); at 56dddb4 setup -88.2 ps (454 endpoints), scan_out[0] -238.4 ps, hold -8.9 ps | sign-off run, 56dddb4; [third full pass](runs/third_full_pass.rst), fd0c3cc | open |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1); 56.1% routed | floorplan and `scripts/cell_mix.tcl`, 56dddb4 | met |
| die area of the frozen outline, 50,162.9 um2 | 50,162.9 um2 | sign-off goal, 56dddb4 | met |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS: worst offset 23.2 ps, skew up to 2.9 ps, lane insertion 145.6 to 163.6 ps over every clock pin of the lane (lane 3 misses); FF within every limit | `make lane-offsets`, routed, 56dddb4 ([lane offsets](runs/lane_offsets.rst)) | open |
| core_clk insertion at most 350 ps, skew at most 80 ps, without derates | third pass clock stage: SS 277.4 and 65.0 ps, FF 169.1 and 39.8 ps; routed (older tree, derated spread): SS 721.1 and 272.3 ps | [third full pass](runs/third_full_pass.rst), fd0c3cc; [clock tree rebuild](runs/clock_tree_rebuild.rst); [second full pass](runs/second_full_pass.rst) | met at the clock stage, not routed |
| synchronizer MTBF over 1,000 years | 1.27e6 years on the routed database of the third pass (every core_clk first stage keeps 698 to 753 ps); 29.3 years at 56dddb4 | `scripts/mtbf.tcl` by hand on the routed database, [third full pass](runs/third_full_pass.rst), fd0c3cc | met |
| SLVT at most 32% of cells | 11.4% | `scripts/cell_mix.tcl`, routed, 56dddb4 | met |
| static IR drop under 2.5% per rail | not measured (the power run could not bind the netlist); VDD 0.37%, VSS 0.86% from the macros alone on the floorplan grid | sign-off run, 56dddb4; `make ir` | open |
| signals on M1 to M7 | routed on M2 to M7; 267 rectangle-only violations at the west pins at 56dddb4; the third pass's router ends with 6, all at the `core_clk` pin and its climb to the M6 trunk | sign-off `routing`, 56dddb4; router report, [third full pass](runs/third_full_pass.rst), fd0c3cc | open |
| DRC and LVS | LVS passed; DRC 92 M5.W.3 markers at the pins | sign-off run, 56dddb4 | open (pins redrawn since) |
| scan: full scan, 13 chains | 13 chains; the shift simulation passed on every chain of the routed netlist | `scripts/scan_shift/`, routed, 56dddb4 | met |
| no control output unknown after reset (four-state, with clock gates held off) | none unknown, plain and gated | `scripts/four_state/`, routed, 56dddb4 | met |
| `signoff run --early` on the placed database | passes in CI; its sdc check (27 of 27) passes with the lane scan budgets fixed | CI dry run, df6bb44 | closed for this stage |
| line and branch coverage 90% | 98.0% lines, 96.7% branches | sign-off run, 56dddb4 | closed |
| mutants 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | sign-off run, 56dddb4 | closed |
| `make signoff` from a clean checkout to a verdict | SIGNOFF FAIL, every miss listed | [second full pass](runs/second_full_pass.rst), 56dddb4 | done; the block is open |
| CI (`make ci` through `.ci/run`) within its aim of 20 minutes | 1,629 s, all six parts passed | clean clone of 54287dd, `env -i`, empty HOME, beside the third pass's clock stage and global route at 8 threads | open (placement alone takes about 20 minutes) |

Open items that the sign-off command judges stand in
[signoff/pending](signoff/pending), each with its figure; the project's own
checks that miss stand there under keys without a colon.

## RTL freeze

The RTL is frozen at commit f005495: `rtl/`, the bench and the model have
not changed since. At the floorplan of that RTL the cells measure
14,865.9 um2 after the scan swap and the 22 macros 10,334.1 um2, so the
starting utilization of 53% gives a core of 506.088 x 93.960 um
(47,552.0 um2) and, with 2.16 um margins, a die of 510.408 x 98.280 um, or
50,162.9 um2 (`reports/2_1_floorplan.txt`). The sign-off configuration holds
that die area as a goal on `die_area_um2`. From here on an RTL change needs a
reason from a report, a review or a failing test.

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
the hand-off views (`make views-check`). At 8 threads it
took about four and a half hours in the second full pass, over two of them in
detailed routing, which holds about 42 GB. `make signoff SIGNOFF_ARGS=--record`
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
