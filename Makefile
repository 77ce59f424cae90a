# ============================================================================
# Makefile : synthesis, lane placement, views and checks
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := lane-place
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# Thread count of every lane stage. The layouts on record are built with
# this count, so that a build from a clean checkout repeats them; give
# another only for a trial.
NUM_CORES ?= 12
export FLOW_HOME NUM_CORES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
PYTHON_EXE ?= python3
SIGNOFF  := signoff

# The lane's stages follow LANE, so that a trial can run in a folder of its own
LANE  ?= build/lane
RELAY := build/relay
export LANE_BUILD = $(LANE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The platform's list, less the clock gates and the HB delay cells, with
# DFFHQx4 added, which has no scan twin. It must be given here, because the
# platform's config.mk sets the variable over a design's own value.
DONT_USE_CELLS := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* INV*xp*_ASAP7* \
                  MAJI*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* \
                  OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* HA*xp*_ASAP7* \
                  FILLER*xp*_ASAP7* SDF* DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
        DONT_USE_CELLS="$(DONT_USE_CELLS)"

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL  := $(call rtl_files,designs/lane.json)
RELAY_RTL := $(call rtl_files,design.json)

LANE_ORFS  := $(CURDIR)/$(LANE)/orfs
RELAY_ORFS := $(CURDIR)/$(RELAY)/synth/orfs

$(LANE)/synth/lane.v: $(LANE_RTL) constraints/lane_func.sdc flow/lane/config.mk
	rm -rf $(LANE_ORFS)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_ORFS) \
	  $(LANE_ORFS)/results/asap7/lane/base/1_2_yosys.v
	mkdir -p $(@D) $(LANE)/reports
	cp $(LANE_ORFS)/results/asap7/lane/base/1_2_yosys.v $@
	NETLIST=$@ TOP=lane $(OPENROAD) flow/common/cell_count.tcl 2>&1 \
	  | sed -n '/^unit /,$$p' | tee $(LANE)/reports/synth_cells.txt

# The lane enters synthesis as a black box, so only its pins matter: the
# Liberty view need only exist.
$(RELAY)/synth/relay.v: $(RELAY_RTL) constraints/relay_func.sdc flow/relay/config.mk \
                        $(LANE)/views/lane.lef | $(LANE)/views/lane_ss.lib
	rm -rf $(RELAY_ORFS)
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/relay/config.mk WORK_HOME=$(RELAY_ORFS) \
	  LANE_VIEWS=$(CURDIR)/$(LANE)/views $(RELAY_ORFS)/results/asap7/relay/base/1_2_yosys.v
	cp $(RELAY_ORFS)/results/asap7/relay/base/1_2_yosys.v $@
	NETLIST=$@ TOP=relay \
	  EXTRA_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(LANE)/views/lane.lef" \
	  EXTRA_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(LANE)/views/lane_ss.lib" \
	  $(OPENROAD) flow/common/cell_count.tcl 2>&1 | sed -n '/^unit /,$$p' | tee $(RELAY)/synth/synth_cells.txt

# ----------------------------------------------------------------------------
# Lane stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own.
define lane_stage
	mkdir -p $(LANE)/logs
	$(OPENROAD) flow/lane/$(1).tcl 2>&1 | tee $(LANE)/logs/$(1).log
endef

LANE_SETUP := flow/lane/setup.tcl

$(LANE)/1_floorplan.odb: $(LANE)/synth/lane.v flow/lane/floorplan.tcl $(LANE_SETUP)
	rm -f $(LANE)/reports/stage_times.txt
	$(call lane_stage,floorplan)

$(LANE)/2_pins.odb: $(LANE)/1_floorplan.odb flow/lane/pins.tcl
	$(call lane_stage,pins)

$(LANE)/3_regions.odb: $(LANE)/2_pins.odb flow/lane/regions.tcl constraints/lane_func.sdc
	$(call lane_stage,regions)

$(LANE)/4_pdn.odb: $(LANE)/3_regions.odb flow/lane/pdn.tcl
	$(call lane_stage,pdn)

$(LANE)/5_scan.odb: $(LANE)/4_pdn.odb flow/lane/scan.tcl
	$(call lane_stage,scan)

$(LANE)/6_taps.odb: $(LANE)/5_scan.odb flow/lane/taps.tcl
	$(call lane_stage,taps)

$(LANE)/7_global_place.odb: $(LANE)/6_taps.odb flow/lane/global_place.tcl constraints/lane_func.sdc
	$(call lane_stage,global_place)

$(LANE)/8_repair.odb: $(LANE)/7_global_place.odb flow/lane/repair.tcl constraints/lane_func.sdc
	$(call lane_stage,repair)

$(LANE)/9_detail_place.odb: $(LANE)/8_repair.odb flow/lane/detail_place.tcl constraints/lane_func.sdc
	$(call lane_stage,detail_place)

# Clock trees, scan chains, routing and the hand-off files
$(LANE)/10_cts.odb: $(LANE)/9_detail_place.odb flow/lane/cts.tcl flow/lane/adopt.tcl constraints/lane_func.sdc
	$(call lane_stage,cts)

$(LANE)/11_scan_chains.odb: $(LANE)/10_cts.odb flow/lane/scan_chains.tcl
	$(call lane_stage,scan_chains)

$(LANE)/11_scan_clock.odb: $(LANE)/11_scan_chains.odb flow/lane/scan_clock.tcl constraints/lane_shift.sdc
	$(call lane_stage,scan_clock)

$(LANE)/12_cts_repair.odb: $(LANE)/11_scan_clock.odb flow/lane/cts_repair.tcl constraints/lane_func.sdc
	$(call lane_stage,cts_repair)

$(LANE)/13_global_route.odb: $(LANE)/12_cts_repair.odb flow/lane/global_route.tcl
	$(call lane_stage,global_route)

# The router runs to its own limit of 64 passes. LANE_ROUTE_PASSES caps it
# for a trial only.
LANE_ROUTE_PASSES ?= 64
export LANE_ROUTE_PASSES

# The shift hold repair keeps this much func setup slack on each path that
# it buffers, against the func budgets that the stage restates.
LANE_SHIFT_SETUP_MARGIN ?= 30
export LANE_SHIFT_SETUP_MARGIN

$(LANE)/13_shift_hold.odb: $(LANE)/13_global_route.odb flow/lane/shift_hold.tcl constraints/lane_shift.sdc \
                           constraints/lane_func.sdc flow/lane/func_budgets.tcl
	$(call lane_stage,shift_hold)

$(LANE)/14_detail_route.odb: $(LANE)/13_shift_hold.odb flow/lane/detail_route.tcl
	$(call lane_stage,detail_route)

# The ECO mends the last slew, setup and shift hold misses on the routed
# lane's own extraction (record S8). Its margins are taken off the setup
# and hold slack and the library's 320 ps slew limit. An endpoint with less
# func setup slack at SS than a hold buffer costs (ps) gets none.
LANE_ECO_HOLD_MARGIN  ?= 12
LANE_ECO_SETUP_MARGIN ?= 5
LANE_ECO_SLEW_MARGIN  ?= 20
LANE_ECO_HOLD_COST    ?= 40
export LANE_ECO_HOLD_MARGIN LANE_ECO_SETUP_MARGIN LANE_ECO_SLEW_MARGIN LANE_ECO_HOLD_COST

$(LANE)/15_eco.odb: $(LANE)/14_detail_route.odb flow/lane/eco.tcl flow/common/eco.tcl \
                    flow/lane/func_budgets.tcl constraints/lane_shift.sdc constraints/lane_func.sdc
	mkdir -p $(LANE)/logs
	$(OPENROAD) -log $(LANE)/logs/eco.log flow/lane/eco.tcl

$(LANE)/final/lane.odb: $(LANE)/15_eco.odb flow/lane/final.tcl
	$(call lane_stage,final)

$(LANE)/final/lane.def $(LANE)/final/lane.v $(LANE)/final/lane.spef $(LANE)/final/lane.sdc: $(LANE)/final/lane.odb ;

# GDS
# KLayout finds the LEFs named in its technology file relative to the DEF,
# so the file is generated beside it.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/final/lane.gds: $(LANE)/final/lane.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(LANE)/final/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
	  --reference-dir $(LANE)/final --map-files
	klayout -zz -rd design_name=lane -rd in_def=$(LANE)/final/lane.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(LANE)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE)/logs/gds.log
	test -s $@

# Views for the top, from the routed lane and its parasitics. CI takes
# them from the lane with its trees and chains, which is enough for the
# top's early run (LANE_VIEW_DB=build/lane/11_scan_chains.odb).
LANE_VIEW_DB ?= $(LANE)/final/lane.odb
export LANE_VIEW_DB

# The abstract is replaced only when its content changes, so that a new
# routing of the lane does not restart the top from its floorplan.
$(LANE)/views/lane.lef: $(LANE_VIEW_DB) flow/lane/abstract.tcl
	mkdir -p $(LANE)/logs $(@D)
	LANE_ABSTRACT=$@.new $(OPENROAD) flow/lane/abstract.tcl 2>&1 | tee $(LANE)/logs/abstract.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The lane's view of each corner is written in func mode; the shift view
# is written in a session of its own, and the merged view, the func view
# with the shift view's scan_clk arcs, serves the top's ECO stage, which
# repairs shift hold at the lanes' pins. Each session also writes the min
# view under min/, for the top's hold analysis.
$(LANE)/views/lane_%.lib $(LANE)/views/min/lane_%.lib: $(LANE_VIEW_DB) flow/lane/views.tcl \
    constraints/lane_func.sdc
	mkdir -p $(LANE)/logs
	LANE_CORNER=$(shell echo $* | tr a-z A-Z) LANE_VIEW_MODE=func $(OPENROAD) flow/lane/views.tcl 2>&1 \
	  | tee $(LANE)/logs/views_$*.log

$(LANE)/views/modes/lane_%_shift.lib $(LANE)/views/modes/min/lane_%_shift.lib: $(LANE_VIEW_DB) \
    flow/lane/views.tcl constraints/lane_shift.sdc
	mkdir -p $(LANE)/logs
	LANE_CORNER=$(shell echo $* | tr a-z A-Z) LANE_VIEW_MODE=shift $(OPENROAD) flow/lane/views.tcl 2>&1 \
	  | tee $(LANE)/logs/views_$*_shift.log

.PRECIOUS: $(LANE)/views/modes/lane_%_shift.lib $(LANE)/views/modes/min/lane_%_shift.lib \
    $(LANE)/views/min/lane_%.lib

$(LANE)/views/merged/min/lane_%.lib: $(LANE)/views/min/lane_%.lib $(LANE)/views/modes/min/lane_%_shift.lib \
    flow/lane/merge_views.py
	mkdir -p $(@D)
	python3 flow/lane/merge_views.py $(word 1,$^) $(word 2,$^) $@.new
	mv $@.new $@

$(LANE)/views/merged/lane_%.lib: $(LANE)/views/lane_%.lib $(LANE)/views/modes/lane_%_shift.lib \
    flow/lane/merge_views.py
	mkdir -p $(@D)
	python3 flow/lane/merge_views.py $(word 1,$^) $(word 2,$^) $@.new
	mv $@.new $@

# The merge of a good pair of small views must succeed and name the added
# arcs, and that of a shift view with an arc related to another clock must
# stop with its finding.
MERGE_CASES := tests/cases/merge_views
.PHONY: check-merge-views-cases
check-merge-views-cases:
	mkdir -p build/checks/merge_views
	python3 flow/lane/merge_views.py $(MERGE_CASES)/func.lib $(MERGE_CASES)/shift.lib \
	  build/checks/merge_views/good.lib | grep -q '2 shift groups added to 2 pins of 3'
	grep -q 'related_pin : "scan_clk";' build/checks/merge_views/good.lib
	! python3 flow/lane/merge_views.py $(MERGE_CASES)/func.lib $(MERGE_CASES)/shift_bad.lib \
	  build/checks/merge_views/bad.lib > build/checks/merge_views/bad.log 2>&1
	grep -q 'not to scan_clk alone' build/checks/merge_views/bad.log
	@echo "check-merge-views-cases: PASS (the good pair merges, the bad shift view is refused)"

$(LANE)/reports/lane_placed.png: $(LANE)/9_detail_place.odb flow/lane/image.tcl
	mkdir -p $(LANE)/logs
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -gui flow/lane/image.tcl \
	  > $(LANE)/logs/image.log 2>&1
	test -s $@

$(LANE)/reports/lane_routed.png: $(LANE)/final/lane.odb flow/lane/image.tcl
	mkdir -p $(LANE)/logs
	LANE_IMAGE_DB=$< LANE_IMAGE=$@ LANE_IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -gui flow/lane/image.tcl > $(LANE)/logs/image_routed.log 2>&1
	test -s $@

.PHONY: lane-synth lane-floorplan lane-pins lane-regions lane-pdn lane-scan lane-taps \
        lane-gpl lane-repair lane-place lane-cts lane-chains lane-scan-clock lane-cts-repair lane-grt \
        lane-shift-hold \
        lane-drt lane-eco lane-final lane-gds lane-views lane-image
lane-synth:     $(LANE)/synth/lane.v
lane-floorplan: $(LANE)/1_floorplan.odb
lane-pins:      $(LANE)/2_pins.odb
lane-regions:   $(LANE)/3_regions.odb
lane-pdn:       $(LANE)/4_pdn.odb
lane-scan:      $(LANE)/5_scan.odb
lane-taps:      $(LANE)/6_taps.odb
lane-gpl:       $(LANE)/7_global_place.odb
lane-repair:    $(LANE)/8_repair.odb
lane-place:     $(LANE)/9_detail_place.odb
lane-cts:       $(LANE)/10_cts.odb
lane-chains:    $(LANE)/11_scan_chains.odb
lane-scan-clock: $(LANE)/11_scan_clock.odb
lane-cts-repair: $(LANE)/12_cts_repair.odb
lane-grt:       $(LANE)/13_global_route.odb
lane-shift-hold: $(LANE)/13_shift_hold.odb
lane-drt:       $(LANE)/14_detail_route.odb
lane-eco:       $(LANE)/15_eco.odb
lane-final:     $(LANE)/final/lane.odb
lane-gds:       $(LANE)/final/lane.gds
lane-views:     $(LANE)/views/lane.lef $(LANE)/views/lane_ss.lib \
                $(LANE)/views/lane_tt.lib $(LANE)/views/lane_ff.lib \
                $(LANE)/views/min/lane_ss.lib $(LANE)/views/min/lane_ff.lib
lane-image:     $(LANE)/reports/lane_placed.png $(LANE)/reports/lane_routed.png

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------
.PHONY: relay-synth
relay-synth: $(RELAY)/synth/relay.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The floorplan check passes on the placed lane with its chains stitched,
# and must fail on every case under tests/cases.
.PHONY: lane-check-floorplan lane-check-floorplan-cases lane-early relay-early
lane-check-floorplan: $(LANE)/11_scan_chains.odb
	CHECK_ODB=$< CHECK_SETTINGS=$(LANE_SETUP) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | grep '^check_floorplan'

lane-check-floorplan-cases: $(LANE)/11_scan_chains.odb
	mkdir -p $(LANE)/logs
	for case in tests/cases/floorplan_*.tcl; do \
	  log=$(LANE)/logs/check_$$(basename $$case .tcl).log; \
	  if CHECK_ODB=$< CHECK_SETTINGS=$(LANE_SETUP) CHECK_CASE=$$case \
	     $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: passed the check"; exit 1; \
	  fi; \
	  grep '^check_floorplan: FAIL' $$log || { echo "$$case: the check did not run"; exit 1; }; \
	  echo "$$case: rejected"; \
	done

# The lane's early run takes the database with its scan chains stitched,
# since the func SDC bounds the scan ports, which have no path before.
lane-early: $(LANE)/11_scan_chains.odb
	$(SIGNOFF) run signoff/lane.toml --early $<

relay-early: $(RELAY)/synth/relay.v $(LANE)/views/lane_tt.lib $(LANE)/views/lane_ff.lib
	$(SIGNOFF) run signoff/relay.toml --early $<

# ----------------------------------------------------------------------------
# Bench, coverage and mutants
# ----------------------------------------------------------------------------
# Each run gets its own folder, because signoff empties the folder it writes.
SIGNOFF_CORES ?= 6

.PHONY: bench lane-bench mutants coverage
bench:
	$(SIGNOFF) run signoff/relay.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/relay.bench

lane-bench:
	$(SIGNOFF) run signoff/lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/lane.bench

mutants: bench
	$(SIGNOFF) run signoff/relay.toml --only mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/relay.mutants

coverage: bench
	$(SIGNOFF) run signoff/relay.toml --only coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/relay.coverage

# Continuous integration: bench, coverage and mutants, the lane through its
# scan chains with the floorplan and chain checks, and both levels' early
# sign-off. .ci/run sets LANE_VIEW_DB, so that the top's early run takes
# the lane's views from its chained database rather than the routed one.
.PHONY: ci
ci: bench lane-bench coverage mutants lane-check-floorplan lane-check-floorplan-cases \
    check-merge-views-cases lane-early relay-early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level's whole run writes build/signoff/NAME, where the top's run
# finds the lane's verdict. The project's own checks follow; make -k runs
# them all when one fails.
.PHONY: lane-signoff relay-signoff own-checks signoff
# SIGNOFF_FLAGS passes further options to both whole runs, for example
# --record, which writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
lane-signoff: $(LANE)/final/lane.gds lane-views
	$(SIGNOFF) run signoff/lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

relay-signoff: $(RELAY)/final/relay.gds lane-views relay-views
	$(SIGNOFF) run signoff/relay.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

own-checks: lane-check-floorplan lane-check-floorplan-cases \
            check-flat-timing check-clocks check-gray check-slvt check-regions check-lane-views \
            check-own-cases check-scan-shift check-reset-x check-switchover check-netsim-cases \
            check-nwell check-nwell-cases check-merge-views-cases

signoff: lane-signoff relay-signoff own-checks

# ----------------------------------------------------------------------------
# Other parts of the flow
# ----------------------------------------------------------------------------
-include flow/relay/relay.mk
-include flow/handoff.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/netsim.mk
-include scripts/nwell.mk

# ----------------------------------------------------------------------------
# Order under make signoff
# ----------------------------------------------------------------------------
# Run alone, a check never starts the flow. Under make signoff, each own
# check waits for both levels' final files and views, and the top's run for
# the lane's verdict, which it reads.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
OWN_CHECKS := check-flat-timing check-clocks check-gray check-slvt check-regions check-lane-views \
              check-own-cases \
              check-scan-shift check-reset-x check-switchover check-netsim-cases \
              check-nwell check-nwell-cases

$(OWN_CHECKS): $(LANE)/final/lane.gds $(LANE)/final/lane.v $(LANE)/final/lane.spef lane-views \
               $(RELAY)/final/relay.gds $(RELAY)/final/relay.v $(RELAY)/final/relay.spef relay-views

relay-signoff: | lane-signoff
endif
