# Pebble-ULFE: implementation flow and CI

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/config.mk

DESIGN ?= design.json
FLOW_DIR ?= build/flow
SIGNOFF_CONFIG := signoff/pebble_ulfe.toml

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
TOP := $(call design,d["top"])
RTL := $(call design," ".join(d["files"]))
MACROS := $(call design," ".join(d["macros"]))

RESULTS := $(FLOW_DIR)/results
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps

export PLATFORM_DIR VT_LIST DONT_USE TOP MACROS
export DESIGN_JSON := $(DESIGN)
export LIB_DIR := $(FLOW_DIR)/lib
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export SDC := constraints/func.sdc
export FLOW_SDC := constraints/flow.sdc
export SYNTH_PERIOD_PS CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_MARGIN MACRO_HALO CHANNEL_WIDTH STREAM_WINDOW
export PDN_MACRO_STRAP_PITCH PDN_TOP_PITCH PDN_BUMP_PITCH PLACE_DENSITY ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_INSERTION_LIMIT TRUNK_CORRIDOR CORRIDOR_ADJUSTMENT TAP_BALANCE
export TMPDIR := /tmp

IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

OPENROAD := openroad -threads $(THREADS) -exit -no_init
OPENROAD_CHECK := openroad -threads $(CHECK_THREADS) -exit -no_init
OPENROAD_VIEW := openroad -threads $(VIEW_THREADS) -exit -no_init
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: setup synth synth-timing floorplan pdn place scan cts grt route eco finish views views-check views-check-selftest own-checks scan-shift-selftest signoff ir feed-points image image-routed image-clock \
  clock-report clock-segments lane-offsets lane-offsets-selftest mtbf unit-cells power-report doc-tables ci ci-flow audit audit-func audit-shift early check-floorplan selftest rtl-checks mutant-proofs gating-proofs model-selftest stage-again clean-flow FORCE

# Content stamps. A stage's stamp holds the hashes of its scripts, its
# sources, the stamp of the stage before it and its settings. It is rewritten
# only when that content changes, so a fresh checkout, whose files are all
# new, redoes nothing.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# Each stage runs one script into its own log
define run
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "$(1): $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# Setup: kit libraries
$(STAMPS)/setup: FORCE
	$(call stamp,flow/setup.tcl flow/lib.tcl,PLATFORM_DIR VT_LIST MACROS)

$(REPORTS)/0_setup.txt: $(STAMPS)/setup
	$(call run,0_setup,$(OPENROAD) flow/setup.tcl)

setup: $(REPORTS)/0_setup.txt

# Synthesis. Its stamp holds design.json without the bench, the
# specification and the model, which synthesis does not read.
DESIGN_SYNTH := $(call design,__import__("hashlib").sha256(json.dumps({key: value for key, value in d.items() if key not in ("bench", "spec", "model")}, sort_keys=True).encode()).hexdigest())

$(STAMPS)/synth: FORCE $(REPORTS)/0_setup.txt
	$(call stamp,flow/synth.tcl $(RTL) $(STAMPS)/setup,DESIGN_SYNTH SYNTH_PERIOD_PS DONT_USE VT_LIST)

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)

synth: $(RESULTS)/1_synth.v

# Unit timing of the netlist before placement, wires left out
$(REPORTS)/1_synth_timing.txt: $(RESULTS)/1_synth.v flow/synth_timing.tcl $(SDC)
	$(call run,1_synth_timing,$(OPENROAD) flow/synth_timing.tcl)

synth-timing: $(REPORTS)/1_synth_timing.txt

# Floorplan, with the scan flop swap
$(STAMPS)/floorplan: FORCE $(RESULTS)/1_synth.v
	$(call stamp,flow/floorplan.tcl flow/scan_swap.tcl flow/lib.tcl $(STAMPS)/synth,CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO CHANNEL_WIDTH STREAM_WINDOW DONT_USE)

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

floorplan: $(RESULTS)/2_1_floorplan.odb

# Power grid
$(STAMPS)/pdn: FORCE $(RESULTS)/2_1_floorplan.odb
	$(call stamp,flow/pdn.tcl flow/lib.tcl $(STAMPS)/floorplan,MACRO_HALO PDN_MACRO_STRAP_PITCH PDN_TOP_PITCH)

$(RESULTS)/2_2_pdn.odb: $(STAMPS)/pdn
	$(call run,2_2_pdn,$(OPENROAD) flow/pdn.tcl)

pdn: $(RESULTS)/2_2_pdn.odb

# Static drop of the floorplan grid under the macros
$(STAMPS)/ir: FORCE $(RESULTS)/2_2_pdn.odb
	$(call stamp,flow/ir_estimate.tcl flow/lib.tcl $(STAMPS)/pdn,PDN_BUMP_PITCH)

$(REPORTS)/2_2_ir_estimate.txt: $(STAMPS)/ir
	$(call run,2_2_ir,$(OPENROAD) flow/ir_estimate.tcl)

ir: $(REPORTS)/2_2_ir_estimate.txt

# Feed points for the sign-off drop analysis, as TOML
feed-points: $(RESULTS)/2_2_pdn.odb
	@$(OPENROAD) scripts/feed_points.tcl 2>&1 | grep '^sources'

# Placement
$(STAMPS)/place: FORCE $(RESULTS)/2_2_pdn.odb
	$(call stamp,flow/place.tcl flow/scan_enable_tree.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/pdn,PLACE_DENSITY DONT_USE)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(call run,3_place,$(OPENROAD) flow/place.tcl)

place: $(RESULTS)/3_place.odb

$(FLOW_DIR)/3_place.png: $(RESULTS)/3_place.odb flow/image.tcl flow/image.py
	$(call run,3_place_def,$(OPENROAD) flow/image.tcl)
	$(call run,3_place_image,klayout -zz -r flow/image.py -rd design=$(RESULTS)/3_place.def -rd lefs="$(IMAGE_LEFS)" -rd png=$@)

$(FLOW_DIR)/6_final.png: $(RESULTS)/6_final.odb flow/image.py
	$(call run,6_final_image,klayout -zz -r flow/image.py -rd design=$(RESULTS)/6_final.def -rd lefs="$(IMAGE_LEFS)" -rd routes=1 -rd png=$@)

$(FLOW_DIR)/6_final_clock.png: $(RESULTS)/6_final.odb flow/clock_image.tcl flow/clock_image.py
	$(call run,6_clock_lines,CLOCK_LINES=$(RESULTS)/6_final_clock.txt $(OPENROAD) flow/clock_image.tcl)
	$(call run,6_clock_image,klayout -zz -r flow/clock_image.py -rd lines=$(RESULTS)/6_final_clock.txt -rd png=$@)

image: $(FLOW_DIR)/3_place.png

image-routed: $(FLOW_DIR)/6_final.png

image-clock: $(FLOW_DIR)/6_final_clock.png

# Scan chains, stitched by location
$(STAMPS)/scan: FORCE $(RESULTS)/3_place.odb
	$(call stamp,flow/scan_stitch.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/place,)

$(RESULTS)/3_3_scan.odb: $(STAMPS)/scan
	$(call run,3_3_scan,$(OPENROAD) flow/scan_stitch.tcl)

scan: $(RESULTS)/3_3_scan.odb

# Clock trees and timing repair
$(STAMPS)/cts: FORCE $(RESULTS)/3_3_scan.odb
	$(call stamp,flow/cts.tcl flow/scan_reorder.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/scan,DONT_USE)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

cts: $(RESULTS)/4_cts.odb

# Global routing, with electrical repair and fill
$(STAMPS)/grt: FORCE $(RESULTS)/4_cts.odb
	$(call stamp,flow/global_route.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/cts,DONT_USE VT_LIST TRUNK_CORRIDOR CORRIDOR_ADJUSTMENT TAP_BALANCE)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

grt: $(RESULTS)/5_1_grt.odb

# Detailed routing
$(STAMPS)/route: FORCE $(RESULTS)/5_1_grt.odb
	$(call stamp,flow/detail_route.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/grt,)

$(RESULTS)/5_2_route.odb: $(STAMPS)/route
	$(call run,5_2_route,$(OPENROAD) flow/detail_route.tcl)

route: $(RESULTS)/5_2_route.odb

# Extraction of the routed block, then timing repair by threshold swaps,
# which keep every wire, so nothing is routed again
$(STAMPS)/extract: FORCE $(RESULTS)/5_2_route.odb
	$(call stamp,flow/extract.tcl flow/lib.tcl $(STAMPS)/route,)

$(RESULTS)/5_2_route.spef: $(STAMPS)/extract
	$(call run,5_2_extract,$(OPENROAD) flow/extract.tcl)

$(STAMPS)/eco: FORCE $(RESULTS)/5_2_route.spef
	$(call stamp,flow/eco.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/extract,ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_INSERTION_LIMIT VT_LIST)

$(RESULTS)/5_3_eco.odb: $(STAMPS)/eco
	$(call run,5_3_eco,$(OPENROAD) flow/eco.tcl)

eco: $(RESULTS)/5_3_eco.odb

# Final database, netlist and GDS. The fakeram macros have no layout in the
# kit, so they stay empty cells in the GDS.
$(STAMPS)/finish: FORCE $(RESULTS)/5_3_eco.odb
	$(call stamp,flow/finish.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/eco,VT_LIST)

$(RESULTS)/6_final.odb: $(STAMPS)/finish
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

$(FLOW_DIR)/klayout.lyt: $(RESULTS)/6_final.odb
	$(call run,6_klayout_tech,python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(IMAGE_LEFS) --reference-dir $(abspath $(RESULTS)))

# The GDS is streamed from a copy of the DEF whose wires that end on an
# explicit extension are split into segments, which KLayout's reader would
# otherwise cut short (flow/def_segments.py)
$(RESULTS)/6_final_gds.def: $(RESULTS)/6_final.odb flow/def_segments.py
	$(call run,6_gds_def,python3 flow/def_segments.py $(RESULTS)/6_final.def $@)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final_gds.def $(FLOW_DIR)/klayout.lyt
	$(call run,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(RESULTS)/6_final_gds.def \
	  -rd in_files="$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

finish: $(RESULTS)/6_final.gds


# Hand-off views: GDS, LEF, netlist, SPEF at each corner, a late and an
# early Liberty model of each mode at each corner and the SDC of each mode. A
# timing model is written in a session that has its own corner alone loaded.
VIEWS := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
MODEL_SIDES := late early
kit = $(subst slow,ss,$(subst typical,tt,$(subst fast,ff,$(1))))

$(RESULTS)/$(TOP).lef: $(RESULTS)/6_final.odb flow/abstract.tcl
	$(call run,6_abstract,$(OPENROAD) flow/abstract.tcl)

$(RESULTS)/6_final_%.spef: $(RESULTS)/6_final.odb flow/views_spef.tcl
	$(call run,6_views_spef_$*,CORNER=$* $(OPENROAD_VIEW) flow/views_spef.tcl)

$(RESULTS)/$(TOP)_%.sdc: $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef flow/views_sdc.tcl constraints/%.sdc
	$(call run,6_views_sdc_$*,MODE=$* $(OPENROAD_VIEW) flow/views_sdc.tcl)

# The models are timed from the mode's SDC view, whose port delays they
# replace with their own
$(RESULTS)/$(TOP)_func_%_late.lib $(RESULTS)/$(TOP)_func_%_early.lib: $(RESULTS)/6_final_%.spef $(RESULTS)/$(TOP)_func.sdc flow/views.tcl flow/spef_outputs.py
	$(call run,6_views_func_$*,MODE=func CORNER=$* $(OPENROAD_VIEW) flow/views.tcl)

$(RESULTS)/$(TOP)_shift_%_late.lib $(RESULTS)/$(TOP)_shift_%_early.lib: $(RESULTS)/6_final_%.spef $(RESULTS)/$(TOP)_shift.sdc flow/views.tcl flow/spef_outputs.py
	$(call run,6_views_shift_$*,MODE=shift CORNER=$* $(OPENROAD_VIEW) flow/views.tcl)

VIEW_SOURCES := $(RESULTS)/6_final.gds $(RESULTS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/6_final_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(RESULTS)/$(TOP)_$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(foreach side,$(MODEL_SIDES),$(RESULTS)/$(TOP)_$(mode)_$(corner)_$(side).lib)))

# The view sessions run side by side, each at a few threads
views: $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(VIEW_SOURCES)
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp $(RESULTS)/$(TOP).lef $(foreach mode,$(VIEW_MODES),$(RESULTS)/$(TOP)_$(mode).sdc) $(VIEWS)/
	$(foreach corner,$(VIEW_CORNERS),cp $(RESULTS)/6_final_$(corner).spef $(VIEWS)/$(TOP)_$(call kit,$(corner)).spef;)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,$(MODEL_SIDES),\
	  cp $(RESULTS)/$(TOP)_$(mode)_$(corner)_$(side).lib $(VIEWS)/$(TOP)_$(mode)_$(call kit,$(corner))_$(side).lib;)))
	@echo "views: $(VIEWS)"

# Read-back of every view in fresh sessions. It reads the views as they lie,
# so it can also judge a copy (VIEWS=...).
views-check:
	@python3 scripts/views_check/run.py $(VIEWS) --work $(FLOW_DIR)/views_check

# The read-back check must reject a broken copy of the views: a SPEF missing,
# a LEF pin and a late model's pin removed, a LEF pin off its track, the VDD
# straps off the routing trial's grid, a late model cut short, a clock tree
# path 20 ps short, an early model's tree path unlike the late one's, and an
# SDC object that matches nothing
views-check-selftest:
	@mkdir -p $(LOGS)
	@python3 scripts/views_check/break_views.py $(VIEWS) $(FLOW_DIR)/views_broken
	@! python3 scripts/views_check/run.py $(FLOW_DIR)/views_broken --work $(FLOW_DIR)/views_broken_check \
	  > $(LOGS)/views_check_selftest.log 2>&1
	@grep -q 'missing view $(TOP)_tt.spef' $(LOGS)/views_check_selftest.log
	@grep -q 'lef: port scan_out\[3\] of the netlist has no pin' $(LOGS)/views_check_selftest.log
	@grep -q 'lef: place_macro: .*MPL-0005.* u_block/core_clk' $(LOGS)/views_check_selftest.log
	@grep -q 'route: .*DRT-0073.* u_a/core_clk' $(LOGS)/views_check_selftest.log
	@grep -q 'route: supply: u_a/VDD is not joined' $(LOGS)/views_check_selftest.log
	@grep -q 'model_func_ss: .*m_axis_tvalid' $(LOGS)/views_check_selftest.log
	@grep -q 'model_shift_ff: liberty: ' $(LOGS)/views_check_selftest.log
	@grep -q 'func ff: tree_max core_clk rise model .* optimistic' $(LOGS)/views_check_selftest.log
	@grep -q 'shift ss: min_clock_tree_path rise of rx_fclk2 differs' $(LOGS)/views_check_selftest.log
	@grep -q 'block_func_.*: sdc: .*u_no_such_register' $(LOGS)/views_check_selftest.log
	@echo "views-check-selftest: the read-back check rejects the broken views"

# The project's own checks of the routed block, each into its own report
own-checks: $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_typical.spef $(RESULTS)/6_final_fast.spef
	@status=0; \
	for corner in slow typical fast; do \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 \
	    && echo "clock_$$corner: pass" || { echo "clock_$$corner: FAIL, $(REPORTS)/clock_$$corner.txt"; status=1; }; \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/lane_offsets.tcl > $(LOGS)/lane_offsets_$$corner.log 2>&1 \
	    && echo "lane_offsets_$$corner: pass" || { echo "lane_offsets_$$corner: FAIL, $(REPORTS)/lane_offsets_$$corner.txt"; status=1; }; \
	done; \
	for corner in slow fast; do \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/clock_segments.tcl > $(LOGS)/clock_segments_$$corner.log 2>&1 \
	    && echo "clock_segments_$$corner: $(REPORTS)/clock_segments_$$corner.txt" || { echo "clock_segments_$$corner: FAIL, $(LOGS)/clock_segments_$$corner.log"; status=1; }; \
	done; \
	SPEF=$(RESULTS)/6_final_slow.spef $(OPENROAD) scripts/mtbf.tcl > $(LOGS)/mtbf.log 2>&1 \
	  && echo "mtbf: pass" || { echo "mtbf: FAIL, $(REPORTS)/mtbf.txt"; status=1; }; \
	$(OPENROAD) scripts/cell_mix.tcl > $(LOGS)/cell_mix.log 2>&1 \
	  && echo "cell_mix: pass" || { echo "cell_mix: FAIL, $(REPORTS)/cell_mix.txt"; status=1; }; \
	$(OPENROAD) scripts/unit_cells.tcl > $(LOGS)/unit_cells.log 2>&1 \
	  && echo "unit_cells: $(REPORTS)/unit_cells.txt" || { echo "unit_cells: FAIL, $(LOGS)/unit_cells.log"; status=1; }; \
	python3 scripts/scan_shift/run.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt --work $(FLOW_DIR)/scan_shift > $(LOGS)/scan_shift.log 2>&1 \
	  && echo "scan_shift: pass" || { echo "scan_shift: FAIL, $(LOGS)/scan_shift.log"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift-selftest || status=1; \
	python3 scripts/four_state/run.py $(RESULTS)/6_final.v --work $(FLOW_DIR)/four_state > $(LOGS)/four_state.log 2>&1 \
	  && echo "four_state: pass" || { echo "four_state: FAIL, $(LOGS)/four_state.log"; status=1; }; \
	exit $$status

# The scan shift run's protocol assertions must reject a scan_en move while
# the clocks pulse: the lanes' falling edges then come half a period after it
scan-shift-selftest:
	@mkdir -p $(LOGS)
	@! python3 scripts/scan_shift/run.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt --bad-protocol \
	  --work $(FLOW_DIR)/scan_shift_selftest > $(LOGS)/scan_shift_selftest.log 2>&1 \
	  || { echo "scan_shift_selftest: FAIL, the bad protocol passed ($(LOGS)/scan_shift_selftest.log)"; exit 1; }
	@grep -q 'scan_shift: protocol: lane clock falls within a period after scan_en' $(LOGS)/scan_shift_selftest.log \
	  && grep -q 'scan_shift: protocol: 2 errors' $(LOGS)/scan_shift_selftest.log \
	  || { echo "scan_shift_selftest: FAIL, not rejected by the protocol assertions ($(LOGS)/scan_shift_selftest.log)"; exit 1; }
	@echo "scan_shift_selftest: the protocol assertions reject scan_en moved while the clocks pulse"

# The project's own checks one at a time, on the database that the build
# folder holds. These targets build nothing, so that they can run on a copy of
# another run's results.
lane-offsets:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in slow typical fast; do \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/lane_offsets.tcl > $(LOGS)/lane_offsets_$$corner.log 2>&1 \
	    && echo "lane_offsets_$$corner: pass" || { echo "lane_offsets_$$corner: FAIL, $(REPORTS)/lane_offsets_$$corner.txt"; status=1; }; \
	done; \
	exit $$status

clock-report:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in slow typical fast; do \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 \
	    && echo "clock_$$corner: pass" || { echo "clock_$$corner: FAIL, $(REPORTS)/clock_$$corner.txt"; status=1; }; \
	done; \
	exit $$status

# Core clock insertion by segment, and the trunk nets' routed lengths
clock-segments:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/clock_segments.tcl > $(LOGS)/clock_segments_$$corner.log 2>&1 \
	    && echo "clock_segments_$$corner: $(REPORTS)/clock_segments_$$corner.txt" || { echo "clock_segments_$$corner: FAIL, $(LOGS)/clock_segments_$$corner.log"; status=1; }; \
	done; \
	exit $$status

mtbf:
	@mkdir -p $(LOGS)
	@SPEF=$(RESULTS)/6_final_slow.spef $(OPENROAD) scripts/mtbf.tcl > $(LOGS)/mtbf.log 2>&1 \
	  && echo "mtbf: pass" || { echo "mtbf: FAIL, $(REPORTS)/mtbf.txt"; exit 1; }

# Cells by unit, from the synthesized netlist, its unit counts and the final database
unit-cells:
	$(call run,unit_cells,$(OPENROAD) scripts/unit_cells.tcl)
	@echo "unit_cells: $(REPORTS)/unit_cells.txt"

# Where the power goes: the sign-off power run's instances and activity by
# unit, group and kind, tied out to its report.json (POWER_DIR may name
# another run's sign-off folder; FLOW_DIR that run's flow folder)
POWER_DIR ?= build/signoff/pebble_ulfe
power-report:
	python3 scripts/power_report.py --power-dir $(POWER_DIR) --flow-dir $(FLOW_DIR) --output $(REPORTS)/power_report.txt
	@echo "power_report: $(REPORTS)/power_report.txt"

# The lane check must reject a copy of the routed database with one capture
# flop behind a string of buffers (lane 1) and one renamed (lane 2)
lane-offsets-selftest:
	$(call run,lane_offsets_break,SELFTEST_DIR=$(SELFTEST) $(OPENROAD) scripts/lane_offsets_break.tcl)
	@! CORNER=slow ODB=$(SELFTEST)/lanes.odb SPEF=$(RESULTS)/6_final_slow.spef OUTPUT=$(SELFTEST)/lane_offsets_slow.txt \
	  $(OPENROAD) scripts/lane_offsets.tcl > $(LOGS)/selftest_lane_offsets.log 2>&1
	@grep -q 'MISS: offset of +[0-9.]* ps at rx_data1\[2\] rise' $(SELFTEST)/lane_offsets_slow.txt
	@grep -q 'MISS: lane 2 has no capture flop capture_fall\[3\]' $(SELFTEST)/lane_offsets_slow.txt
	@! CORNER=nominal $(OPENROAD) scripts/lane_offsets.tcl > $(LOGS)/selftest_lane_corner.log 2>&1
	@grep -q 'CORNER must be slow, typical or fast' $(LOGS)/selftest_lane_corner.log
	@echo "lane-offsets-selftest: the lane check rejects the broken database and an unknown corner"

# Tables of the documents from this build folder's reports. RUN names the run
# in the documents, for example RUN="the second full pass at 56dddb4".
doc-tables:
	@test -n "$(RUN)" || { echo "doc-tables: RUN must name the run"; exit 1; }
	tclsh scripts/doc_tables.tcl $(REPORTS) "$(RUN)" $(RESULTS)

# Sign-off: the whole flow from the sources, the signoff command in every mode
# and corner, and the project's own checks. A miss fails the target; the
# open items are listed in signoff/pending.
signoff: views
	@status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

# Checks on the placed design
audit: audit-func audit-shift

audit-func audit-shift: audit-%: $(RESULTS)/3_place.odb
	$(call run,3_audit_$*,MODE=$* $(OPENROAD_CHECK) flow/audit.tcl)

check-floorplan: $(RESULTS)/3_3_scan.odb
	$(call run,check_floorplan,$(OPENROAD_CHECK) scripts/check_floorplan.tcl)

ci-flow: place scan audit

# Self-test: the checks run on a small copy of the stitched design and on a
# broken twin of it. Each fault must be reported on the broken copy only.
SELFTEST := $(FLOW_DIR)/selftest
SELFTEST_RUNS := $(foreach copy,good bad,$(SELFTEST)/check_$(copy).log $(foreach mode,func shift,$(SELFTEST)/audit_$(mode)_$(copy).log))

$(SELFTEST)/good.odb $(SELFTEST)/bad.odb &: $(RESULTS)/3_3_scan.odb flow/selftest.tcl
	$(call run,selftest_copy,SELFTEST_DIR=$(SELFTEST) $(OPENROAD_CHECK) flow/selftest.tcl)

# Both copies fail these checks, so the exit status is left to the verdict,
# which reads the logs
$(SELFTEST)/audit_%.log: $(SELFTEST)/bad.odb flow/audit.tcl
	@mode=$(firstword $(subst _, ,$*)); copy=$(lastword $(subst _, ,$*)); \
	sdc=constraints/$$mode.sdc; [ $$copy = good ] || sdc=$(SELFTEST)/$$mode.sdc; \
	MODE=$$mode AUDIT_DB=$(SELFTEST)/$$copy.odb AUDIT_SDC=$$sdc AUDIT_REPORT=$(SELFTEST)/audit_$*.txt \
	  $(OPENROAD_CHECK) flow/audit.tcl > $@ 2>&1 || true

$(SELFTEST)/check_%.log: $(SELFTEST)/bad.odb scripts/check_floorplan.tcl
	@CHECK_DB=$(SELFTEST)/$*.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl > $@ 2>&1 || true

selftest: $(SELFTEST_RUNS) flow/selftest_verdict.sh
	@bash flow/selftest_verdict.sh $(SELFTEST)

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_THREADS) $(SIGNOFF_ARGS) --early $(RESULTS)/3_place.odb --out $(FLOW_DIR)/early

rtl-checks:
	signoff run $(SIGNOFF_CONFIG) -j $(RTL_THREADS) $(SIGNOFF_ARGS) --only lock,design,bench,coverage,mutants

# One stage's script again, on the databases that FLOW_DIR already holds and
# without its stamps, for repeating a stage in a copy of a build folder
# (runs/repeatability.rst): make stage-again FLOW_DIR=<folder> STAGE=global_route
stage-again:
	$(call run,$(STAGE)_again,$(OPENROAD) flow/$(STAGE).tcl)

# Formal proofs for the mutation check's survivors. Each unit also has a check
# mutant that changes an output, and the target fails unless that proof fails.
# Proofs run side by side, one ABC process each; an undecided proof fails the
# target.
MUTANT_PROOFS_DIR ?= build/mutant_proofs
MUTANT_PROOF_JOBS ?= 4

mutant-proofs:
	python3 scripts/mutant_proofs/run.py --work $(MUTANT_PROOFS_DIR) --jobs $(MUTANT_PROOF_JOBS)

# Equivalence of the units with second clock gates (tracker, farrow, ubuf) to
# release 1.2's RTL at their outputs after the reset, with a check per unit
# that a wrong gate enable must fail. Three proofs side by side at most.
GATING_PROOFS_DIR ?= build/gating_proofs
GATING_PROOF_JOBS ?= 3

gating-proofs:
	python3 scripts/mutant_proofs/gating.py --work $(GATING_PROOFS_DIR) --jobs $(GATING_PROOF_JOBS)

# Self-test of the reference model against closed-form expectations.
model-selftest:
	python3 tests/model_selftest.py

# CI: signoff's checks of the RTL run beside the flow, and the checks of the
# placed design side by side. A part that passes leaves a mark, and the last
# line counts them.
CI_PARTS := rtl-checks audit-func audit-shift early check-floorplan selftest
CI_MARKS := $(FLOW_DIR)/ci

ci:
	@rm -rf $(CI_MARKS)
	@mkdir -p $(CI_MARKS)
	@status=0; \
	$(MAKE) --no-print-directory --keep-going -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS)) || status=1; \
	passed=$$(ls $(CI_MARKS) | wc -l); \
	echo "$$passed passed, $$(($(words $(CI_PARTS)) - passed)) failed"; \
	exit $$status

.PHONY: $(addprefix ci-,$(CI_PARTS))
$(addprefix ci-,$(CI_PARTS)): ci-%: %
	@mkdir -p $(CI_MARKS)
	@touch $(CI_MARKS)/$*

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)
