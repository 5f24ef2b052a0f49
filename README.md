# Pebble-ULFE

Pebble-ULFE is the Doppler-resampling uplink front end for one 100 MHz
carrier of a 4T4R high-speed-rail radio unit. Four DDR antenna lanes of
122.88 Msps enter on the south edge. A four-branch polyphase filterbank splits
the carrier into four user sub-bands, sixteen user buffers hold each user on
each antenna, and a cubic Farrow resampler and an NCO remove each user's
Doppler. A tracker measures that Doppler on the user's pilots and closes the
loop onto the resampler ratio and the NCO frequency. One AXI4-Stream beat per
user instant, four antennas wide, leaves on the north edge. The block is one
flat ASAP7 layout with 22 SRAM macros, closed at 1.125 GHz.

![placed layout](runs/place_first.png)

The first placement at T = 6 (macro row on the north edge, stream window in the middle), drawn by `make image`.

The plan is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs and their records are in
[runs/](runs/).

## Status

The RTL of every unit is complete at full size, and the self-checking
testbench passes on it. The flow runs through global placement. The block is
not signed off: timing at placement misses by a wide margin, the cell count is
twice the plan, and the clock tree, routing and GDS are not built yet.

Bench, coverage and mutant figures come from commit be8201f (T = 6); the synthesis count from 07233d9 (T = 8) and the placement figures from the first placement run at T = 6 (runs/first_placement.rst).

| target (from the requirements) | measured | run | state |
|---|---|---|---|
| sustained input, at least 491.52 Msps | 491.52 Msps | bench `workload` | closed |
| tracker: pilot to updated words in at most 24 core cycles | 22 cycles, held by an RTL assertion in every run | bench, every run | closed in RTL |
| about 50,000 cells (T from 6 to 10) | 99,098 at T = 8, 95,750 at T = 6; T set to 6 | [first synthesis](runs/first_synthesis.rst) | open |
| core_clk WNS at SS after placement, within 5% of the period (-44 ps) | -696.8 ps (TNS -1.29 us) | [first placement](runs/first_placement.rst) | open |
| lane and register clocks at SS after placement | lanes +32.1 to +79.2 ps, reg_clk +5,309 ps | [first placement](runs/first_placement.rst) | met at placement (ideal clocks) |
| starting utilization 53%, strip of 5:1 or longer (56.7% after placement) | 53%, core 493.4 x 91.3 um (5.4:1) at T = 6 | [first placement](runs/first_placement.rst) | met at the floorplan |
| static IR drop under 2.5% per rail | VDD 0.37%, VSS 0.86% from the macros alone, feeds every 50 um | floorplan grid estimate (`make ir`) | estimate; signoff's ir check not run |
| synchronizer MTBF over 1,000 years | 9.9e6 years, from assumed resolution times | specification, Crossings and synchronizers | estimate; routed figure not run |
| lane offsets within 60 ps, lane insertion under 150 ps, capture skew under 20 ps | not run | no clock tree yet | open |
| core_clk insertion at most 350 ps, skew at most 80 ps | not run | no clock tree yet | open |
| SLVT at most 32% of cells | 0% (RVT and LVT only) | synthesis settings | met so far |
| signals on M1 to M7 | not run | no routing yet | open |
| scan: full scan, 13 chains | 13,315 scan flops swapped; chains not stitched | check_floorplan | open |
| `signoff run --early` on the placed database | lock, placement, sdc, constrained, exceptions pass | CI | closed for this stage |
| line and branch coverage 90% | 97.8% lines, 97.1% branches | `signoff --only coverage` | closed |
| mutants 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20) | `signoff --only mutants` | open, in signoff/pending |

Open items that the sign-off command judges stand in
[signoff/pending](signoff/pending).

## Tools

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the block off. It also needs
yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with numpy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

This runs `signoff run signoff/pebble_ulfe.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its audit (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed database, the floorplan and scan check,
and the self-test that shows these checks failing on a broken design.
`.ci/run` installs what is missing and calls it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `pebble_ulfe` |
| tb/ | the top-level testbench and the model of the history macro |
| model/ | the bit-exact reference model, the filterbank prototype and the case generator |
| tests/cases/ | bench stimulus and expected beats, generated by `model/generate_cases.py` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the flow's Tcl scripts, one per stage, and its settings |
| scripts/ | the floorplan and scan check |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface, review table, integration notes |
| runs/ | the table of runs and the record of each run that decided something |

`build/` is made by the flow and is never committed.
