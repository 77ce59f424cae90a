# ============================================================================
# relay.mk : stages of the top level, floorplan to GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
RELAY_BUILD         ?= build/relay
RELAY_NETLIST       ?= build/relay/synth/relay.v
RELAY_SDC           ?= constraints/relay_func.sdc
RELAY_SHIFT_SDC     ?= constraints/relay_shift.sdc
LANE_VIEWS          ?= build/lane/views
RELAY_PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
# Thread count of every stage. The layouts on record are built with this
# count, so that a build from a clean checkout repeats them; give another
# only for a trial.
RELAY_THREADS       ?= 12

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------
# The margin between die and core is four rows. Between the core edge and
# each lane column a strip of rows holds the PHY port buffers, 1.78 um of
# rows beside the 2 um cut along the lane edge.
RELAY_CHANNEL       ?= 12
RELAY_MIDDLE_BAND   ?= 82
RELAY_NORTH_BAND    ?= 22
RELAY_SOUTH_BAND    ?= 22
RELAY_MARGIN        ?= 1.08
RELAY_PORT_STRIP    ?= 3.78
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
# Setup is repaired with a margin (ps): with none, R12 missed func setup
# at sign-off by 11.6 ps (record S8).
RELAY_SETUP_MARGIN  ?= 15
RELAY_PORT_BUFFER   ?= BUFx2_ASAP7_75t_R
RELAY_SCAN_CHAINS   ?= 24

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The trunk is an H-tree of large buffers with a repeater at least every
# 110 um. A clock gate with more flops than RELAY_GATE_CLONE_SIZE is cloned
# so that each clone has about that many. The top's registers are balanced
# to the lanes' mean flop arrival within the tolerance (ps) by chains of
# delay cells, at most RELAY_MAX_DELAY_CELLS a chain. RELAY_LANE_LATENCY
# (ps) overrides the lane view's clock tree path, for a try on views
# written before the lane's tree. A leaf whose branch buffer stands more
# than RELAY_LEAF_REACH um away moves to the nearest one of that level.
# The trunk's nets take three times the default width on the layers
# RELAY_TRUNK_WIDE_LAYERS and twice the default spacing on
# RELAY_TRUNK_SPACED_LAYERS.
RELAY_CLOCK_RC_LAYER    ?= M5
RELAY_TRUNK_BUFFER      ?= BUFx16f_ASAP7_75t_L
RELAY_TRUNK_SEGMENT     ?= 110
RELAY_TRUNK_INSET       ?= 4
RELAY_TRUNK_WIDE_LAYERS   ?= M5:M7
RELAY_TRUNK_SPACED_LAYERS ?= M4:M7
RELAY_PHY_CLOCK_BUFFER  ?= BUFx4f_ASAP7_75t_L
RELAY_CTS_BUFFERS       ?= BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
RELAY_CTS_ROOT_BUFFER   ?= BUFx12f_ASAP7_75t_L
RELAY_DELAY_BUFFER      ?= BUFx4f_ASAP7_75t_L
RELAY_GATE_CLONE_SIZE   ?= 64
RELAY_BALANCE_TOLERANCE ?= 10
RELAY_MAX_DELAY_CELLS   ?= 40
RELAY_LANE_LATENCY      ?=
RELAY_LEAF_REACH        ?= 60

# ----------------------------------------------------------------------------
# Repair, routing and fill
# ----------------------------------------------------------------------------
# Hold is repaired with a margin (ps) for the gap between estimated and
# extracted parasitics: with 10 ps, R12 missed func hold by 12.9 ps and
# shift hold by 18.0 ps at sign-off (record S8), a gap of 23 to 28 ps.
# Electrical repair on the global routes keeps a margin (%) off the limits
# likewise. Global routing keeps half of M2 and a third of M3 in reserve.
RELAY_HOLD_MARGIN          ?= 25
RELAY_GRT_SLEW_MARGIN      ?= 20
RELAY_HOLD_BUFFER_PERCENT  ?= 40
RELAY_GRT_ADJUSTMENTS      ?= M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15
RELAY_DRT_END_ITERATION    ?= 64
RELAY_FILL_CELLS           ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# ECO on the extracted parasitics
# ----------------------------------------------------------------------------
# The ECO times on extracted parasitics, so hold in either mode is repaired
# with a margin (ps) of its own, and slew and capacitance with a margin (%)
# off the limits. Func hold takes more, because the lanes' views read a lane
# output's hold 5.2 ps better than flat timing (R24: +4.0 ps in the ECO
# table, -1.2 ps flat from u_lane6's log_entry[30] into its SRAM's entry
# register).
RELAY_ECO_HOLD_MARGIN      ?= 4
RELAY_ECO_FUNC_HOLD_MARGIN ?= 10
RELAY_ECO_SLEW_MARGIN      ?= 10
RELAY_ECO_PATCH_BUFFER     ?= BUFx2_ASAP7_75t_R
# The resize stage repairs func setup at SS by sizing when the patched top
# misses it by more than the trigger (ps), up to the margin (ps), as the
# lane's ECO stage does.
RELAY_RESIZE_TRIGGER       ?= 0
RELAY_RESIZE_MARGIN        ?= 5
# The codec port registers are brought within the sign-off's port skew
# window less this margin (ps), and shift mode is timed and repaired on the
# lanes' merged views.
RELAY_ECO_SKEW_MARGIN      ?= 5
RELAY_ECO_LANE_VIEWS       ?= $(LANE_VIEWS)/merged

# The lane's own scan_clk insertion to its core-side output flops (ps), from
# its final netlist in shift mode at SS and FF (run L4). The lane's views
# are written in func mode and do not give it.
RELAY_LANE_SCAN_LATENCY_SS ?= 360
RELAY_LANE_SCAN_LATENCY_FF ?= 207

# Supply bump pad (um) for the IR-drop sources that the final stage lists;
# the rows and columns follow the grid (flow/relay/bumps.tcl)
RELAY_BUMP_PAD             ?= 16

RELAY_ENV = PLATFORM_DIR=$(RELAY_PLATFORM_DIR) RELAY_BUILD=$(RELAY_BUILD) \
  RELAY_NETLIST=$(RELAY_NETLIST) RELAY_SDC=$(RELAY_SDC) LANE_VIEWS=$(LANE_VIEWS) \
  RELAY_THREADS=$(RELAY_THREADS) RELAY_CHANNEL=$(RELAY_CHANNEL) \
  RELAY_MIDDLE_BAND=$(RELAY_MIDDLE_BAND) RELAY_NORTH_BAND=$(RELAY_NORTH_BAND) \
  RELAY_SOUTH_BAND=$(RELAY_SOUTH_BAND) RELAY_MARGIN=$(RELAY_MARGIN) \
  RELAY_PORT_STRIP=$(RELAY_PORT_STRIP) RELAY_PORT_BUFFER=$(RELAY_PORT_BUFFER) \
  RELAY_SCAN_CHAINS=$(RELAY_SCAN_CHAINS) RELAY_CLOCK_RC_LAYER=$(RELAY_CLOCK_RC_LAYER) \
  RELAY_TRUNK_BUFFER=$(RELAY_TRUNK_BUFFER) RELAY_TRUNK_SEGMENT=$(RELAY_TRUNK_SEGMENT) \
  RELAY_TRUNK_INSET=$(RELAY_TRUNK_INSET) RELAY_TRUNK_WIDE_LAYERS=$(RELAY_TRUNK_WIDE_LAYERS) \
  RELAY_TRUNK_SPACED_LAYERS=$(RELAY_TRUNK_SPACED_LAYERS) \
  RELAY_PHY_CLOCK_BUFFER=$(RELAY_PHY_CLOCK_BUFFER) \
  RELAY_CTS_BUFFERS="$(RELAY_CTS_BUFFERS)" RELAY_CTS_ROOT_BUFFER=$(RELAY_CTS_ROOT_BUFFER) \
  RELAY_DELAY_BUFFER=$(RELAY_DELAY_BUFFER) RELAY_BALANCE_TOLERANCE=$(RELAY_BALANCE_TOLERANCE) \
  RELAY_GATE_CLONE_SIZE=$(RELAY_GATE_CLONE_SIZE) \
  RELAY_MAX_DELAY_CELLS=$(RELAY_MAX_DELAY_CELLS) RELAY_LANE_LATENCY="$(RELAY_LANE_LATENCY)" \
  RELAY_LEAF_REACH=$(RELAY_LEAF_REACH) \
  RELAY_HOLD_MARGIN=$(RELAY_HOLD_MARGIN) RELAY_HOLD_BUFFER_PERCENT=$(RELAY_HOLD_BUFFER_PERCENT) \
  RELAY_GRT_SLEW_MARGIN=$(RELAY_GRT_SLEW_MARGIN) \
  RELAY_GRT_ADJUSTMENTS="$(RELAY_GRT_ADJUSTMENTS)" RELAY_DRT_END_ITERATION=$(RELAY_DRT_END_ITERATION) \
  RELAY_FILL_CELLS="$(RELAY_FILL_CELLS)" RELAY_BUMP_PAD=$(RELAY_BUMP_PAD) RELAY_SHIFT_SDC=$(RELAY_SHIFT_SDC) \
  RELAY_ECO_HOLD_MARGIN=$(RELAY_ECO_HOLD_MARGIN) RELAY_ECO_FUNC_HOLD_MARGIN=$(RELAY_ECO_FUNC_HOLD_MARGIN) \
  RELAY_ECO_SLEW_MARGIN=$(RELAY_ECO_SLEW_MARGIN) \
  RELAY_ECO_SKEW_MARGIN=$(RELAY_ECO_SKEW_MARGIN) RELAY_ECO_LANE_VIEWS=$(RELAY_ECO_LANE_VIEWS) \
  RELAY_ECO_PATCH_BUFFER=$(RELAY_ECO_PATCH_BUFFER) \
  RELAY_RESIZE_TRIGGER=$(RELAY_RESIZE_TRIGGER) RELAY_RESIZE_MARGIN=$(RELAY_RESIZE_MARGIN) \
  RELAY_LANE_SCAN_LATENCY_SS=$(RELAY_LANE_SCAN_LATENCY_SS) \
  RELAY_LANE_SCAN_LATENCY_FF=$(RELAY_LANE_SCAN_LATENCY_FF) \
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
    $(RELAY_NETLIST) $(RELAY_SDC) $(LANE_VIEWS)/lane.lef \
    $(LANE_VIEWS)/lane_ss.lib $(LANE_VIEWS)/lane_tt.lib $(LANE_VIEWS)/lane_ff.lib \
    $(LANE_VIEWS)/min/lane_ss.lib $(LANE_VIEWS)/min/lane_ff.lib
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

$(RELAY_BUILD)/9_scan.odb: flow/relay/scan.tcl $(RELAY_BUILD)/8_detail_place.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/9_scan.log $<

$(RELAY_BUILD)/10_cts.odb: flow/relay/cts.tcl $(RELAY_BUILD)/9_scan.odb $(LANE_VIEWS)/lane_ss.lib
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/10_cts.log $<

$(RELAY_BUILD)/11_cts_repair.odb: flow/relay/cts_repair.tcl $(RELAY_BUILD)/10_cts.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/11_cts_repair.log $<

$(RELAY_BUILD)/11_shift_hold.odb: flow/relay/shift_hold.tcl $(RELAY_BUILD)/11_cts_repair.odb \
    $(RELAY_SHIFT_SDC)
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/11_shift_hold.log $<

$(RELAY_BUILD)/12_global_route.odb: flow/relay/global_route.tcl $(RELAY_BUILD)/11_shift_hold.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/12_global_route.log $<

$(RELAY_BUILD)/13_detail_route.odb: flow/relay/detail_route.tcl $(RELAY_BUILD)/12_global_route.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/13_detail_route.log $<

# The ECO stage on the routed database mends the last setup, slew and hold
# misses on the routed top's own extraction, timing and repairing each mode
# in a session of its own, which it starts, and routes the changed nets in
# a session of its own too. On R12 the router stopped at 70% of its first
# pass on a pin without an access point (DRT-1231) of a net that the ECO
# had not changed; the stage takes that net's wires off and routes again
# (record S9). On R13 it routed its 319 changed nets to no violation in
# four passes (trial R13e, record S9), so the final stage takes its
# database.
$(RELAY_BUILD)/14_eco.odb: flow/relay/eco.tcl flow/common/eco.tcl $(RELAY_BUILD)/13_detail_route.odb \
    $(RELAY_SDC) $(RELAY_SHIFT_SDC) $(RELAY_ECO_LANE_VIEWS)/lane_ss.lib $(RELAY_ECO_LANE_VIEWS)/lane_ff.lib \
    $(RELAY_ECO_LANE_VIEWS)/min/lane_ss.lib $(RELAY_ECO_LANE_VIEWS)/min/lane_ff.lib
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/14_eco.log $<

# The ECO stage's slew step after its route can leave a hold miss (R22);
# the patch stage buffers such endpoints and routes them, or passes the
# database on.
$(RELAY_BUILD)/15_patch.odb: flow/relay/patch.tcl flow/relay/eco.tcl flow/common/eco.tcl \
    $(RELAY_BUILD)/14_eco.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/15_patch.log $<

# The patch stage's buffers can leave a setup miss (R26); the resize stage
# resizes cells on the failing paths and routes their nets, or passes the
# database on.
$(RELAY_BUILD)/16_resize.odb: flow/relay/resize.tcl flow/relay/eco.tcl flow/common/eco.tcl \
    $(RELAY_BUILD)/15_patch.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/16_resize.log $<

$(RELAY_BUILD)/14_scan_clock.odb: flow/relay/scan_clock.tcl $(RELAY_BUILD)/13_detail_route.odb \
    $(RELAY_SHIFT_SDC)
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/14_scan_clock.log $<

# The final stage writes the database, DEF, netlist and SPEF together.
$(RELAY_BUILD)/final/relay.odb: flow/relay/final.tcl flow/relay/bumps.tcl $(RELAY_BUILD)/16_resize.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/14_final.log $<

# The empty recipe makes make look at their dates again once the database
# is remade; without it, one run that remade the final stage kept the old
# GDS (run R16).
$(RELAY_BUILD)/final/relay.def $(RELAY_BUILD)/final/relay.v $(RELAY_BUILD)/final/relay.spef: \
    $(RELAY_BUILD)/final/relay.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the DEF with the LEFs that a technology file names, by
# paths that count from the DEF's folder, so the file is written beside it
# at run time. The log SRAM has no layout in the platform and stays an
# empty cell, which signoff takes as a black box.
RELAY_LANE_GDS ?= build/lane/final/lane.gds
RELAY_LEFS = $(RELAY_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(RELAY_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(RELAY_PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_VIEWS)/lane.lef
RELAY_CELL_GDS = $(foreach vt,R L SL,$(RELAY_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(RELAY_BUILD)/final/relay.lyt: $(RELAY_BUILD)/final/relay.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(RELAY_PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(RELAY_LEFS) --reference-dir $(RELAY_BUILD)/final

# Hand-off views: the abstract and SDC, and Liberty at each corner in a
# session of its own
$(RELAY_BUILD)/views/relay.lef: flow/relay/abstract.tcl $(RELAY_BUILD)/final/relay.odb
	$(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/15_abstract.log $<

$(RELAY_BUILD)/views/relay.sdc: $(RELAY_BUILD)/views/relay.lef

$(RELAY_BUILD)/views/relay_%.lib: flow/relay/views.tcl $(RELAY_BUILD)/final/relay.odb $(LANE_VIEWS)/lane_%.lib
	export RELAY_VIEW_CORNER=$(shell echo $* | tr a-z A-Z) && \
	  $(RELAY_OPENROAD) -log $(RELAY_BUILD)/logs/15_views_$*.log $<

$(RELAY_BUILD)/final/relay.gds: $(RELAY_BUILD)/final/relay.def $(RELAY_BUILD)/final/relay.lyt $(RELAY_LANE_GDS)
	GDS_ALLOW_EMPTY='fakeram_256x64' klayout -zz -rd design_name=relay \
	  -rd in_def=$(RELAY_BUILD)/final/relay.def \
	  -rd in_files="$(RELAY_CELL_GDS) $(RELAY_LANE_GDS)" \
	  -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(RELAY_BUILD)/final/relay.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RELAY_BUILD)/logs/15_gds.log
	! grep -q '^\[ERROR\]' $(RELAY_BUILD)/logs/15_gds.log

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
RELAY_IMAGE_RUN = env $(RELAY_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 1 \
  -gui flow/relay/image.tcl

$(RELAY_BUILD)/reports/relay_placed.png: flow/relay/image.tcl $(RELAY_BUILD)/8_detail_place.odb
	RELAY_IMAGE=placed $(RELAY_IMAGE_RUN) > $(RELAY_BUILD)/logs/image_placed.log 2>&1
	test -s $@

$(RELAY_BUILD)/reports/relay_routed.png: flow/relay/image.tcl $(RELAY_BUILD)/final/relay.odb
	RELAY_IMAGE=routed $(RELAY_IMAGE_RUN) > $(RELAY_BUILD)/logs/image_routed.log 2>&1
	test -s $@

.PHONY: relay-floorplan relay-macros relay-pins relay-pdn relay-taps relay-gpl \
  relay-repair relay-place relay-scan relay-cts relay-cts-repair relay-shift-hold relay-grt relay-route \
  relay-eco relay-patch relay-resize relay-scan-clock relay-final relay-gds relay-views relay-image relay-image-routed relay-all \
  relay-check-floorplan relay-check-floorplan-bad relay-clean

relay-floorplan:    $(RELAY_BUILD)/1_floorplan.odb
relay-macros:       $(RELAY_BUILD)/2_macros.odb
relay-pins:         $(RELAY_BUILD)/3_pins.odb
relay-pdn:          $(RELAY_BUILD)/4_pdn.odb
relay-taps:         $(RELAY_BUILD)/5_taps.odb
relay-gpl:          $(RELAY_BUILD)/6_global_place.odb
relay-repair:       $(RELAY_BUILD)/7_repair.odb
relay-place:        $(RELAY_BUILD)/8_detail_place.odb
relay-scan:         $(RELAY_BUILD)/9_scan.odb
relay-cts:          $(RELAY_BUILD)/10_cts.odb
relay-cts-repair:   $(RELAY_BUILD)/11_cts_repair.odb
relay-shift-hold:   $(RELAY_BUILD)/11_shift_hold.odb
relay-grt:          $(RELAY_BUILD)/12_global_route.odb
relay-route:        $(RELAY_BUILD)/13_detail_route.odb
relay-eco:          $(RELAY_BUILD)/14_eco.odb
relay-patch:        $(RELAY_BUILD)/15_patch.odb
relay-resize:       $(RELAY_BUILD)/16_resize.odb
relay-scan-clock:   $(RELAY_BUILD)/14_scan_clock.odb
relay-final:        $(RELAY_BUILD)/final/relay.odb
relay-gds:          $(RELAY_BUILD)/final/relay.gds
relay-views:        $(RELAY_BUILD)/views/relay.lef $(RELAY_BUILD)/views/relay.sdc \
                    $(foreach corner,ss tt ff,$(RELAY_BUILD)/views/relay_$(corner).lib)
relay-image:        $(RELAY_BUILD)/reports/relay_placed.png
relay-image-routed: $(RELAY_BUILD)/reports/relay_routed.png
relay-all:          relay-gds relay-image-routed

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
