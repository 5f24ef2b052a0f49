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

![placed layout](runs/place_closed.png)

The placed block at commit 4e721fe: the macro row on the north edge with the
stream window in the middle, the logic band below it (`make image`).

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

The block is not signed off. Placed timing meets 5% of the period at SS
(core_clk WNS -2.8 ps), the bench, coverage and mutants pass, and the lane
clocks meet their offset, insertion and skew limits at both corners. The
first full pass ran through the clock trees and global routing without
timing repair, and its detailed routing was stopped by the machine's memory
at 14 threads and has not finished. The core clock tree misses its
insertion and skew limits, and the cell count is about twice the plan.
`signoff run` has not yet run on a routed database, so no timing, layout,
power, DRC or LVS figure of the command exists yet.

Figures name their commit. Bench, coverage and mutants are from commit
e79be4d (the RTL of a464ac2 with the bench's new checks), and pass again on
09a78b4 in a CI run from a clean clone (39 minutes at 4 threads); the closed
placement from 4e721fe; the clock, MTBF and cell mix figures from the first
full pass on a464ac2 at the clock-tree stage, with placement parasitics.

| target (from the requirements) | measured | run, commit | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | bench `workload`, e79be4d | closed |
| tracker: last pilot sample to updated words in at most 24 core cycles | 24 cycles (NCO 3, tracker 21), held by an RTL assertion in every run | bench, e79be4d | closed in RTL, at the bound |
| about 50,000 cells (T from 6 to 10, T = 6) | 104,922 at synthesis, 105,740 placed | [placement closed](runs/placement_closed.rst), 4e721fe | open |
| core_clk WNS at SS after placement within 5% of the period (-44 ps) | -2.8 ps (TNS -2.8 ps) | [placement closed](runs/placement_closed.rst), 4e721fe | closed at placement |
| lane and register clocks at SS after placement | lanes +62.3 to +97.7 ps, reg_clk +5,341 ps | [placement closed](runs/placement_closed.rst), 4e721fe | met at placement (ideal clocks) |
| setup and hold at SS and FF after routing, both modes | not measured; after the clock trees and repair on the closed placement: setup -51.8 ps, hold -5.2 ps (placement parasitics) | [first full pass](runs/first_full_pass.rst), 4e721fe | open |
| starting utilization 53%, strip of 5:1 or longer | 53%, core 506.1 x 94.0 um (5.39:1) | [placement closed](runs/placement_closed.rst), 4e721fe | met at the floorplan |
| per lane: offsets within 60 ps, insertion under 150 ps, capture skew under 20 ps | SS: offsets 30.2 ps, insertion 45 to 77 ps, skew 1.9 ps; FF: 24.5, 25 to 49, 4.0 ps | `scripts/clock_report.tcl` on the clock-tree database, a464ac2 | met before routing |
| core_clk insertion at most 350 ps, skew at most 80 ps | SS: 813.8 ps and 297.4 ps; FF: 567.4 ps and 242.6 ps | [first clock trees](runs/clock_tree_first.rst), [first full pass](runs/first_full_pass.rst) | open |
| synchronizer MTBF over 1,000 years | 3.2e4 years, resolution times from the clock-tree database at SS | `scripts/mtbf.tcl`, a464ac2 | met before routing |
| SLVT at most 32% of cells | 7.9% after the clock trees (12.9% at synthesis) | `scripts/cell_mix.tcl`, a464ac2 | met before routing |
| static IR drop under 2.5% per rail | VDD 0.37%, VSS 0.86% from the macros alone on the floorplan grid | `make ir`, first placement | estimate; signoff's ir check not run |
| signals on M1 to M7 | routing layers M2 to M7 set; not checked on a routed database | flow settings | open |
| scan: full scan, 13 chains | 13 chains stitched and traced in CI (1,638 flops on each core chain, 370 on each lane chain, 95 on reg_clk); the shift simulation passed on an earlier netlist | `scripts/check_floorplan.tcl` at 09a78b4, `scripts/scan_shift/` | met before routing |
| no control output unknown after reset (four-state, with clock gates held off) | TUSER found unknown on the earlier netlist and now reset in the RTL; not rerun | `scripts/four_state/` | open |
| `signoff run --early` on the placed database | passed in CI | CI | closed for this stage |
| line and branch coverage 90% | 98.0% lines, 96.7% branches | `signoff --only coverage`, e79be4d | closed |
| mutants 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | `signoff --only mutants`, e79be4d | closed |
| `make signoff` from a clean checkout to a verdict | not yet: detailed routing did not finish | [first full pass](runs/first_full_pass.rst) | open |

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
on a broken design. `.ci/run` installs what is missing and calls it.

`make signoff` builds everything from the sources to GDS and the hand-off
views, runs `signoff run signoff/pebble_ulfe.toml` in both modes at every
corner, and then the project's own checks: clock insertion, skew and per-lane
offsets at SS and FF (`scripts/clock_report.tcl`), the synchronizer MTBF
(`scripts/mtbf.tcl`), the cell mix and utilization (`scripts/cell_mix.tcl`),
the scan shift simulation (`scripts/scan_shift/`) and the four-state reset
simulation (`scripts/four_state/`). It takes about three hours.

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
