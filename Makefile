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
export SYNTH_PERIOD_PS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO CHANNEL_WIDTH STREAM_WINDOW
export PDN_MACRO_STRAP_PITCH PDN_TOP_PITCH PDN_BUMP_PITCH PLACE_DENSITY ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export TMPDIR := /tmp

IMAGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

OPENROAD := openroad -threads $(THREADS) -exit -no_init
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

.PHONY: setup synth synth-timing floorplan pdn place scan cts grt route eco finish views own-checks signoff ir feed-points image image-routed \
  ci ci-flow audit early check-floorplan selftest clean-flow FORCE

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

# Synthesis
$(STAMPS)/synth: FORCE $(REPORTS)/0_setup.txt
	$(call stamp,flow/synth.tcl $(DESIGN) $(RTL) $(STAMPS)/setup,SYNTH_PERIOD_PS DONT_USE VT_LIST)

$(RESULTS)/1_synth.v: $(STAMPS)/synth
	$(call run,1_synth,yosys -c flow/synth.tcl)

synth: $(RESULTS)/1_synth.v

# Unit timing of the netlist before placement, wires left out
$(REPORTS)/1_synth_timing.txt: $(RESULTS)/1_synth.v flow/synth_timing.tcl $(SDC)
	$(call run,1_synth_timing,$(OPENROAD) flow/synth_timing.tcl)

synth-timing: $(REPORTS)/1_synth_timing.txt

# Floorplan, with the scan flop swap
$(STAMPS)/floorplan: FORCE $(RESULTS)/1_synth.v
	$(call stamp,flow/floorplan.tcl flow/scan_swap.tcl flow/lib.tcl $(STAMPS)/synth,CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO CHANNEL_WIDTH STREAM_WINDOW DONT_USE)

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
	$(call stamp,flow/place.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/pdn,PLACE_DENSITY DONT_USE)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(call run,3_place,$(OPENROAD) flow/place.tcl)

place: $(RESULTS)/3_place.odb

$(FLOW_DIR)/3_place.png: $(RESULTS)/3_place.odb flow/image.tcl flow/image.py
	$(call run,3_place_def,$(OPENROAD) flow/image.tcl)
	$(call run,3_place_image,klayout -zz -r flow/image.py -rd design=$(RESULTS)/3_place.def -rd lefs="$(IMAGE_LEFS)" -rd png=$@)

$(FLOW_DIR)/6_final.png: $(RESULTS)/6_final.odb flow/image.py
	$(call run,6_final_image,klayout -zz -r flow/image.py -rd design=$(RESULTS)/6_final.def -rd lefs="$(IMAGE_LEFS)" -rd routes=1 -rd png=$@)

image: $(FLOW_DIR)/3_place.png

image-routed: $(FLOW_DIR)/6_final.png

# Scan chains, stitched by location
$(STAMPS)/scan: FORCE $(RESULTS)/3_place.odb
	$(call stamp,flow/scan_stitch.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/place,)

$(RESULTS)/3_3_scan.odb: $(STAMPS)/scan
	$(call run,3_3_scan,$(OPENROAD) flow/scan_stitch.tcl)

scan: $(RESULTS)/3_3_scan.odb

# Clock trees and timing repair
$(STAMPS)/cts: FORCE $(RESULTS)/3_3_scan.odb
	$(call stamp,flow/cts.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/scan,DONT_USE)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call run,4_cts,$(OPENROAD) flow/cts.tcl)

cts: $(RESULTS)/4_cts.odb

# Global routing, with electrical repair and fill
$(STAMPS)/grt: FORCE $(RESULTS)/4_cts.odb
	$(call stamp,flow/global_route.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/cts,DONT_USE VT_LIST)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(call run,5_1_grt,$(OPENROAD) flow/global_route.tcl)

grt: $(RESULTS)/5_1_grt.odb

# Detailed routing
$(STAMPS)/route: FORCE $(RESULTS)/5_1_grt.odb
	$(call stamp,flow/detail_route.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/grt,)

$(RESULTS)/5_2_route.odb: $(STAMPS)/route
	$(call run,5_2_route,$(OPENROAD) flow/detail_route.tcl)

route: $(RESULTS)/5_2_route.odb

# Timing repair on the routed block, with the changed nets routed again
$(STAMPS)/eco: FORCE $(RESULTS)/5_2_route.odb
	$(call stamp,flow/eco.tcl flow/lib.tcl $(FLOW_SDC) $(SDC) $(STAMPS)/route,ECO_SETUP_MARGIN ECO_HOLD_MARGIN DONT_USE)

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

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(FLOW_DIR)/klayout.lyt
	$(call run,6_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

finish: $(RESULTS)/6_final.gds

# Hand-off views: GDS, LEF, Liberty and SPEF at both corners, netlist, SDC
VIEWS := $(FLOW_DIR)/views
$(RESULTS)/$(TOP).lef: $(RESULTS)/6_final.odb flow/views.tcl $(SDC)
	$(call run,6_views_slow,CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call run,6_views_fast,CORNER=fast $(OPENROAD) flow/views.tcl)

views: $(RESULTS)/6_final.gds $(RESULTS)/$(TOP).lef
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/$(TOP).lef $(RESULTS)/$(TOP)_slow.lib $(RESULTS)/$(TOP)_fast.lib $(VIEWS)/
	cp $(RESULTS)/6_final_slow.spef $(VIEWS)/$(TOP)_slow.spef
	cp $(RESULTS)/6_final_fast.spef $(VIEWS)/$(TOP)_fast.spef
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	@echo "views: $(VIEWS)"

# The project's own checks of the routed block, each into its own report
own-checks: $(RESULTS)/$(TOP).lef
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner SPEF=$(RESULTS)/6_final_$$corner.spef $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 \
	    && echo "clock_$$corner: pass" || { echo "clock_$$corner: FAIL, $(REPORTS)/clock_$$corner.txt"; status=1; }; \
	done; \
	SPEF=$(RESULTS)/6_final_slow.spef $(OPENROAD) scripts/mtbf.tcl > $(LOGS)/mtbf.log 2>&1 \
	  && echo "mtbf: pass" || { echo "mtbf: FAIL, $(REPORTS)/mtbf.txt"; status=1; }; \
	$(OPENROAD) scripts/cell_mix.tcl > $(LOGS)/cell_mix.log 2>&1 \
	  && echo "cell_mix: pass" || { echo "cell_mix: FAIL, $(REPORTS)/cell_mix.txt"; status=1; }; \
	python3 scripts/scan_shift/run.py $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt --work $(FLOW_DIR)/scan_shift > $(LOGS)/scan_shift.log 2>&1 \
	  && echo "scan_shift: pass" || { echo "scan_shift: FAIL, $(LOGS)/scan_shift.log"; status=1; }; \
	python3 scripts/four_state/run.py $(RESULTS)/6_final.v --work $(FLOW_DIR)/four_state > $(LOGS)/four_state.log 2>&1 \
	  && echo "four_state: pass" || { echo "four_state: FAIL, $(LOGS)/four_state.log"; status=1; }; \
	exit $$status

# Sign-off: the whole flow from the sources, the signoff command in every mode
# and corner, and the project's own checks. A miss fails the target; the
# open items are listed in signoff/pending.
signoff: views
	@status=0; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Checks on the placed design
audit: $(RESULTS)/3_place.odb
	$(call run,3_audit_func,MODE=func $(OPENROAD) flow/audit.tcl)
	$(call run,3_audit_shift,MODE=shift $(OPENROAD) flow/audit.tcl)

check-floorplan: $(RESULTS)/3_3_scan.odb
	$(call run,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)

ci-flow: place scan audit

# The checks must reject a broken copy of the design, each for its own reasons
SELFTEST := $(FLOW_DIR)/selftest
selftest: $(RESULTS)/3_3_scan.odb
	$(call run,selftest_make,SELFTEST_DIR=$(SELFTEST) $(OPENROAD) flow/selftest.tcl)
	@for mode in func shift; do \
	  ! SELFTEST_DIR=$(SELFTEST) MODE=$$mode $(OPENROAD) flow/audit.tcl > $(LOGS)/selftest_audit_$$mode.log 2>&1; \
	  grep -q 'constraints: .*no_such_register' $(LOGS)/selftest_audit_$$mode.log; \
	  grep -q 'check_setup: ' $(LOGS)/selftest_audit_$$mode.log; \
	done
	@grep -q 'is PLACED, not fixed' $(LOGS)/selftest_audit_func.log
	@grep -q 'is MX, not R0 or MY' $(LOGS)/selftest_audit_func.log
	@grep -q 'supply pin .* is not on a POWER net' $(LOGS)/selftest_audit_func.log
	@! CHECK_DB=$(SELFTEST)/bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/selftest_check_floorplan.log 2>&1
	@grep -q 'not flush with the north edge' $(LOGS)/selftest_check_floorplan.log
	@grep -q 'port rx_fclk0 is on the east side' $(LOGS)/selftest_check_floorplan.log
	@grep -q 'lies within the halo of a macro' $(LOGS)/selftest_check_floorplan.log
	@grep -q 'chain .* on core_clk holds .* flops of rx_fclk0' $(LOGS)/selftest_check_floorplan.log
	@echo "selftest: the audit and the floorplan check reject the broken design"

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(FLOW_DIR)/early

ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) selftest
	@echo "5 passed, 0 failed"

clean-flow:
	rm -rf $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS)
