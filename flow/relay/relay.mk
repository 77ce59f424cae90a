# ============================================================================
# relay.mk : placement stages of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
RELAY_BUILD         ?= build/relay
RELAY_NETLIST       ?= build/relay/synth/relay.v
RELAY_SDC           ?= constraints/relay_func.sdc
LANE_VIEWS          ?= build/lane/views
RELAY_PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
RELAY_THREADS       ?= 4

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------
# The margin between die and core is four rows. It is all the wire that a
# PHY pin has before its lane pin.
RELAY_CHANNEL       ?= 12
RELAY_MIDDLE_BAND   ?= 82
RELAY_NORTH_BAND    ?= 22
RELAY_SOUTH_BAND    ?= 22
RELAY_MARGIN        ?= 1.08
RELAY_SIGNAL_LAYERS ?= M2-M7
RELAY_CLOCK_LAYERS  ?= M4-M7
RELAY_LANE_LAYERS   ?= M1 M2 M3 M4 M5

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Cells fill about an eighth of the core left free by the macros, so a low
# target density spreads them. The units are fenced into the codec bands
# during global placement, and the clock root is brought to the core_clk
# pin. Repair adds no SLVT cells, so the share left by synthesis stays under
# its cap.
RELAY_DENSITY       ?= 0.35
RELAY_NORTH_UNITS   ?= ^u_fec_north/
RELAY_SOUTH_UNITS   ?= ^u_fec_south/
RELAY_CLOCK_ROOT    ?= ^u_core_clock_mux/
RELAY_VT            ?= LVT RVT
RELAY_SETUP_MARGIN  ?= 0

RELAY_ENV = PLATFORM_DIR=$(RELAY_PLATFORM_DIR) RELAY_BUILD=$(RELAY_BUILD) \
  RELAY_NETLIST=$(RELAY_NETLIST) RELAY_SDC=$(RELAY_SDC) LANE_VIEWS=$(LANE_VIEWS) \
  RELAY_THREADS=$(RELAY_THREADS) RELAY_CHANNEL=$(RELAY_CHANNEL) \
  RELAY_MIDDLE_BAND=$(RELAY_MIDDLE_BAND) RELAY_NORTH_BAND=$(RELAY_NORTH_BAND) \
  RELAY_SOUTH_BAND=$(RELAY_SOUTH_BAND) RELAY_MARGIN=$(RELAY_MARGIN) \
  RELAY_SIGNAL_LAYERS=$(RELAY_SIGNAL_LAYERS) RELAY_CLOCK_LAYERS=$(RELAY_CLOCK_LAYERS) \
  RELAY_LANE_LAYERS="$(RELAY_LANE_LAYERS)" RELAY_DENSITY=$(RELAY_DENSITY) \
  RELAY_NORTH_UNITS="$(RELAY_NORTH_UNITS)" RELAY_SOUTH_UNITS="$(RELAY_SOUTH_UNITS)" \
  RELAY_CLOCK_ROOT="$(RELAY_CLOCK_ROOT)" \
  RELAY_VT="$(RELAY_VT)" RELAY_SETUP_MARGIN=$(RELAY_SETUP_MARGIN)

RELAY_OPENROAD = mkdir -p $(RELAY_BUILD)/logs && env $(RELAY_ENV) openroad -no_init -no_splash \
  -threads $(RELAY_THREADS) -exit

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
RELAY_COMMON = flow/relay/setup.tcl flow/relay/relay.mk

$(RELAY_BUILD)/1_floorplan.odb: flow/relay/floorplan.tcl flow/relay/plan.tcl $(RELAY_COMMON) \
    $(RELAY_NETLIST) $(RELAY_SDC) $(LANE_VIEWS)/lane.lef
	rm -f $(RELAY_BUILD)/reports/runtime.txt
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/1_floorplan.log $<

$(RELAY_BUILD)/2_macros.odb: flow/relay/macros.tcl flow/relay/plan.tcl $(RELAY_BUILD)/1_floorplan.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/2_macros.log $<

$(RELAY_BUILD)/3_pins.odb: flow/relay/pins.tcl $(RELAY_BUILD)/2_macros.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/3_pins.log $<

$(RELAY_BUILD)/4_pdn.odb: flow/relay/pdn.tcl $(RELAY_BUILD)/3_pins.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/4_pdn.log $<

$(RELAY_BUILD)/5_taps.odb: flow/relay/taps.tcl $(RELAY_BUILD)/4_pdn.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/5_taps.log $<

$(RELAY_BUILD)/6_global_place.odb: flow/relay/global_place.tcl $(RELAY_BUILD)/5_taps.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/6_global_place.log $<

$(RELAY_BUILD)/7_repair.odb: flow/relay/repair.tcl $(RELAY_BUILD)/6_global_place.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/7_repair.log $<

$(RELAY_BUILD)/8_detail_place.odb: flow/relay/detail_place.tcl $(RELAY_BUILD)/7_repair.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/8_detail_place.log $<

$(RELAY_BUILD)/reports/relay_placed.png: flow/relay/image.tcl $(RELAY_BUILD)/8_detail_place.odb
	env $(RELAY_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 -gui $< \
	  > $(RELAY_BUILD)/logs/image.log 2>&1
	test -s $@

.PHONY: relay-floorplan relay-macros relay-pins relay-pdn relay-taps relay-gpl \
  relay-repair relay-place relay-image relay-check-floorplan relay-check-floorplan-bad relay-clean

relay-floorplan: $(RELAY_BUILD)/1_floorplan.odb
relay-macros:    $(RELAY_BUILD)/2_macros.odb
relay-pins:      $(RELAY_BUILD)/3_pins.odb
relay-pdn:       $(RELAY_BUILD)/4_pdn.odb
relay-taps:      $(RELAY_BUILD)/5_taps.odb
relay-gpl:       $(RELAY_BUILD)/6_global_place.odb
relay-repair:    $(RELAY_BUILD)/7_repair.odb
relay-place:     $(RELAY_BUILD)/8_detail_place.odb
relay-image:     $(RELAY_BUILD)/reports/relay_placed.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
RELAY_CHECK_ODB ?= $(RELAY_BUILD)/8_detail_place.odb
RELAY_CHECK = env $(RELAY_ENV) RELAY_CHECK_ODB=$(RELAY_CHECK_ODB) openroad -no_init -no_splash \
  -threads 1 -exit scripts/check_floorplan_relay.tcl

relay-check-floorplan: $(RELAY_CHECK_ODB)
	$(RELAY_CHECK)

# The bad case must fail, and on each rule that it breaks rather than on a
# crash.
RELAY_BAD_RULES = lane_orientation lane_phy_edge channel pin_sides signal_layers

relay-check-floorplan-bad: $(RELAY_CHECK_ODB)
	mkdir -p $(RELAY_BUILD)/reports
	if env RELAY_CHECK_CASE=tests/cases/relay_floorplan_bad.tcl $(RELAY_CHECK) \
	    > $(RELAY_BUILD)/reports/check_floorplan_bad.txt 2>&1; then \
	  echo "bad case passed the floorplan check"; exit 1; fi
	grep -q "^floorplan check: [1-9]" $(RELAY_BUILD)/reports/check_floorplan_bad.txt
	for rule in $(RELAY_BAD_RULES); do \
	  grep -q "^FAIL  $$rule:" $(RELAY_BUILD)/reports/check_floorplan_bad.txt \
	    || { echo "bad case not caught: $$rule"; exit 1; }; done
	grep "^FAIL" $(RELAY_BUILD)/reports/check_floorplan_bad.txt

relay-clean:
	rm -f $(RELAY_BUILD)/*.odb $(RELAY_BUILD)/reports/*
