# ============================================================================
# checks.mk : flat timing, clock, Gray bus, SLVT, region, view checks
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The hand-off files by default. CHECK_INPUTS=placed runs every check on the
# placed databases instead, with netlists and estimated SPEF written from
# them and ideal clocks for slack.
CHECK_BUILD  ?= build/checks
CHECK_INPUTS ?= final

ifeq ($(CHECK_INPUTS),placed)
CHECK_LANE_ODB      ?= build/lane/9_detail_place.odb
CHECK_RELAY_ODB     ?= build/relay/8_detail_place.odb
CHECK_LANE_NETLIST  ?= $(CHECK_BUILD)/placed/lane.v
CHECK_LANE_SPEF     ?= $(CHECK_BUILD)/placed/lane.spef
CHECK_RELAY_NETLIST ?= $(CHECK_BUILD)/placed/relay.v
CHECK_RELAY_SPEF    ?= $(CHECK_BUILD)/placed/relay.spef
CHECK_CLOCK_TREE    ?= 0
CHECK_RESULTS       ?= $(CHECK_BUILD)/placed_results
CHECK_FLAT_FILES     = check-placed-inputs
else
CHECK_LANE_ODB      ?= build/lane/final/lane.odb
CHECK_RELAY_ODB     ?= build/relay/final/relay.odb
CHECK_LANE_NETLIST  ?= build/lane/final/lane.v
CHECK_LANE_SPEF     ?= build/lane/final/lane.spef
CHECK_RELAY_NETLIST ?= build/relay/final/relay.v
CHECK_RELAY_SPEF    ?= build/relay/final/relay.spef
CHECK_CLOCK_TREE    ?= 1
CHECK_RESULTS       ?= $(CHECK_BUILD)
CHECK_FLAT_FILES     =
endif

CHECK_LANE_VIEWS ?= build/lane/views

# Two sta sessions at a time, one thread each
CHECK_ENV = LANE_NETLIST=$(CHECK_LANE_NETLIST) LANE_SPEF=$(CHECK_LANE_SPEF) \
  RELAY_NETLIST=$(CHECK_RELAY_NETLIST) RELAY_SPEF=$(CHECK_RELAY_SPEF) \
  LANE_ODB=$(CHECK_LANE_ODB) RELAY_ODB=$(CHECK_RELAY_ODB) \
  CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE) CHECK_JOBS=2 TMPDIR=/tmp

CHECK_FLAT_TIMING = env $(CHECK_ENV) python3 scripts/check_flat_timing.py
CHECK_CLOCKS      = env $(CHECK_ENV) python3 scripts/check_clocks.py
CHECK_GRAY        = env $(CHECK_ENV) python3 scripts/check_gray.py
CHECK_SLVT        = env $(CHECK_ENV) openroad -python -no_splash -exit scripts/check_slvt.py
CHECK_REGIONS     = env $(CHECK_ENV) openroad -no_init -no_splash -threads 1 -exit scripts/check_regions.tcl
CHECK_LANE_VIEW   = env $(CHECK_ENV) CHECK_LANE_VIEWS=$(CHECK_LANE_VIEWS) python3 scripts/check_lane_views.py

# ----------------------------------------------------------------------------
# Placed stand-ins
# ----------------------------------------------------------------------------
# Written again whenever a database is newer than its stand-in. The
# databases are not prerequisites, so that no check ever starts a flow.
CHECK_PLACED = env CHECK_OUT=$(CHECK_BUILD)/placed LANE_BUILD=$(CHECK_BUILD)/placed/lane_settings \
  CHECK_LANE_VIEWS=$(CHECK_LANE_VIEWS) openroad -no_init -no_splash -threads 2 -exit \
  scripts/check_flat_timing.placed.tcl

.PHONY: check-placed-inputs
check-placed-inputs:
	mkdir -p $(CHECK_BUILD)/placed
	for level in lane relay; do \
	  odb=$$([ $$level = lane ] && echo $(CHECK_LANE_ODB) || echo $(CHECK_RELAY_ODB)); \
	  [ -f $$odb ] || { echo "no placed database $$odb"; exit 1; }; \
	  if [ $(CHECK_BUILD)/placed/$$level.spef -nt $$odb ] \
	     && [ $(CHECK_BUILD)/placed/$$level.spef -nt scripts/check_flat_timing.placed.tcl ]; then continue; fi; \
	  CHECK_LEVEL=$$level CHECK_ODB=$$odb $(CHECK_PLACED) > $(CHECK_BUILD)/placed/$$level.log 2>&1 \
	    || { echo "stand-in of $$level failed, see $(CHECK_BUILD)/placed/$$level.log"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-flat-timing check-clocks check-gray check-slvt check-regions check-lane-views \
        check-own-cases

check-flat-timing: $(CHECK_FLAT_FILES)
	CHECK_OUT=$(CHECK_RESULTS)/flat_timing $(CHECK_FLAT_TIMING)

check-clocks: $(CHECK_FLAT_FILES)
	CHECK_OUT=$(CHECK_RESULTS)/clocks $(CHECK_CLOCKS)

check-gray: $(CHECK_FLAT_FILES)
	CHECK_OUT=$(CHECK_RESULTS)/gray $(CHECK_GRAY)

check-lane-views: $(CHECK_FLAT_FILES)
	CHECK_OUT=$(CHECK_RESULTS)/lane_views $(CHECK_LANE_VIEW)

# The OpenROAD checks keep the tool's log and show their own lines
check-slvt:
	@mkdir -p $(CHECK_RESULTS)
	CHECK_OUT=$(CHECK_RESULTS)/slvt $(CHECK_SLVT) > $(CHECK_RESULTS)/slvt.log 2>&1; \
	status=$$?; grep '^check_slvt\|^error:' $(CHECK_RESULTS)/slvt.log; exit $$status

check-regions:
	@mkdir -p $(CHECK_RESULTS)
	CHECK_OUT=$(CHECK_RESULTS)/regions $(CHECK_REGIONS) > $(CHECK_RESULTS)/regions.log 2>&1; \
	status=$$?; grep '^check_regions\|^error:' $(CHECK_RESULTS)/regions.log; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case under tests/cases must make its check fail with the finding
# named here, not with a crash or a missing input.
CASE_EXPECT_flat_timing := 'top-to-lane hold WNS'
CASE_EXPECT_clocks      := 'core_clk skew flat over the top and the lanes' 'rx_u_lane2 insertion' 'lane_ss: rx insertion' \
                           'shift_ss: .* flops take scan_clk around'
CASE_EXPECT_gray        := 'u_lane3/u_tx_fifo/write spread'
CASE_EXPECT_slvt        := 'lane: SLVT share'
CASE_EXPECT_regions     := 'region rx_band is'
CASE_EXPECT_lane_views  := 'pins timed in one session only'

CASE_RUN_flat_timing := $(CHECK_FLAT_TIMING)
CASE_RUN_clocks      := $(CHECK_CLOCKS)
CASE_RUN_gray        := $(CHECK_GRAY)
CASE_RUN_slvt        := $(CHECK_SLVT)
CASE_RUN_regions     := $(CHECK_REGIONS)
CASE_RUN_lane_views  := $(CHECK_LANE_VIEW)

CASE_FILE = $(firstword $(wildcard tests/cases/check_$(1).tcl tests/cases/check_$(1).py))

define own_case
	@mkdir -p $(CHECK_RESULTS)/cases
	@case=$(call CASE_FILE,$(1)); out=$(CHECK_RESULTS)/cases/$(1); log=$$out.log; \
	if [ -z "$$case" ]; then echo "check_$(1): no case under tests/cases"; exit 1; fi; \
	if CHECK_CASE=$$case CHECK_OUT=$$out $(CASE_RUN_$(1)) > $$log 2>&1; then \
	  echo "$$case: passed check_$(1)"; exit 1; fi; \
	grep -q '^check_$(1): FAIL' $$log || { echo "$$case: check_$(1) did not run, see $$log"; exit 1; }; \
	for finding in $(CASE_EXPECT_$(1)); do \
	  grep -q "finding: .*$$finding" $$out/report.txt \
	    || { echo "$$case: check_$(1) failed without '$$finding'"; exit 1; }; \
	done; \
	echo "$$case: rejected by check_$(1)"

endef

check-own-cases: $(CHECK_FLAT_FILES)
	$(foreach check,flat_timing clocks gray slvt regions lane_views,$(call own_case,$(check)))

# ----------------------------------------------------------------------------
# Report excerpts
# ----------------------------------------------------------------------------
# The Gray bus, clock, switchover, SLVT and IR reports of a sign-off run,
# copied into runs/reports for the record named by RECORD
.PHONY: report-excerpts
report-excerpts:
	python3 scripts/report_excerpts.py
