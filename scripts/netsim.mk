# ============================================================================
# netsim.mk : scan shift, reset and switchover checks on the netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
NETSIM              ?= build/netsim

# CHECK_INPUTS=placed takes the netlists written from the placed databases
ifeq ($(CHECK_INPUTS),placed)
NETSIM_LANE_V       ?= $(CHECK_LANE_NETLIST)
NETSIM_RELAY_V      ?= $(CHECK_RELAY_NETLIST)
NETSIM_FILES         = $(CHECK_FLAT_FILES)
else
NETSIM_LANE_V       ?= build/lane/final/lane.v
NETSIM_RELAY_V      ?= build/relay/final/relay.v
NETSIM_FILES         =
endif
NETSIM_LANE_CHAINS  ?= build/lane/reports/scan_chains.txt
NETSIM_RELAY_CHAINS ?= build/relay/reports/scan_chains.txt
NETSIM_RESET_SOURCE ?= both
NETSIM_TIMEOUT      ?= 3600

NETSIM_CELLS  := $(NETSIM)/cells
NETSIM_INPUTS := --lane-netlist $(NETSIM_LANE_V) --relay-netlist $(NETSIM_RELAY_V) \
                 --cells $(NETSIM_CELLS)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(NETSIM_CELLS)/cells.v: scripts/netsim_models.py
	python3 scripts/netsim_models.py --out $(NETSIM_CELLS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The netlists are not prerequisites, so that a missing one is reported by
# the check itself as a failure.
.PHONY: check-scan-shift check-reset-x check-switchover check-netsim-cases

check-scan-shift: $(NETSIM_CELLS)/cells.v $(NETSIM_FILES)
	python3 scripts/check_scan_shift.py $(NETSIM_INPUTS) --timeout $(NETSIM_TIMEOUT) \
	  --lane-chains $(NETSIM_LANE_CHAINS) --relay-chains $(NETSIM_RELAY_CHAINS) \
	  --work $(NETSIM)/scan_shift --report $(NETSIM)/scan_shift.txt

check-reset-x: $(NETSIM_CELLS)/cells.v $(NETSIM_FILES)
	python3 scripts/check_reset_x.py $(NETSIM_INPUTS) --timeout $(NETSIM_TIMEOUT) \
	  --source $(NETSIM_RESET_SOURCE) --work $(NETSIM)/reset_x --report $(NETSIM)/reset_x.txt

check-switchover: $(NETSIM_CELLS)/cells.v $(NETSIM_FILES)
	python3 scripts/check_switchover.py $(NETSIM_INPUTS) --report $(NETSIM)/switchover.txt

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each case must fail its check for the reason it was made, not because
# the check could not run: the log must show the failure named here.
# $(1) case, $(2) name, $(3) text of that failure, $(4) check command
define netsim_case
	if $(4) --case $(1) --report $(NETSIM)/cases/$(2).txt > $(NETSIM)/cases/$(2).log 2>&1; then \
	  echo "$(1): passed the check"; exit 1; \
	fi; \
	grep -q '$(3)' $(NETSIM)/cases/$(2).log || { cat $(NETSIM)/cases/$(2).log; \
	  echo "$(1): the check did not run"; exit 1; }; \
	echo "$(1): rejected"
endef

check-netsim-cases: $(NETSIM_CELLS)/cells.v $(NETSIM_FILES)
	mkdir -p $(NETSIM)/cases
	$(call netsim_case,tests/cases/check_scan_shift.txt,scan_shift,chains shift wrongly,\
	  python3 scripts/check_scan_shift.py $(NETSIM_INPUTS) --level lane \
	  --lane-chains $(NETSIM_LANE_CHAINS) --work $(NETSIM)/cases/scan_shift)
	patch --quiet -o - rtl/switch_seq.sv tests/cases/check_reset_x.patch > $(NETSIM)/cases/switch_seq.sv
	$(call netsim_case,$(NETSIM)/cases/switch_seq.sv,reset_x,control ports unknown after reset,\
	  python3 scripts/check_reset_x.py $(NETSIM_INPUTS) --source rtl --level relay \
	  --work $(NETSIM)/cases/reset_x)
	$(call netsim_case,tests/cases/check_switchover.txt,switchover,at unequal stages,\
	  python3 scripts/check_switchover.py $(NETSIM_INPUTS))
