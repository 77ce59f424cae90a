# ============================================================================
# handoff.mk : hand-off views of the lane and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------
# The lane's files follow LANE and the top's HANDOFF_RELAY, so that the
# views can be taken from another run's build folder.
HANDOFF         ?= build/handoff
HANDOFF_RELAY   ?= build/relay
HANDOFF_THREADS ?= 1

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

HANDOFF_LANE_FILES := $(addprefix $(HANDOFF)/lane/,lane.gds lane.lef lane.v \
  $(foreach corner,$(HANDOFF_CORNERS),lane_$(corner).lib lane_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lane_$(mode).sdc))

HANDOFF_RELAY_FILES := $(addprefix $(HANDOFF)/relay/,relay.gds relay.lef relay.v \
  $(foreach corner,$(HANDOFF_CORNERS),relay_$(corner).lib relay_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),relay_$(mode).sdc))

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# A session's output counts only if it exists and its log has no error
define handoff_session
	mkdir -p $(@D) $(HANDOFF)/logs
	$(1) > $(HANDOFF)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(2).log; exit 1; }
	! grep -q '^\[ERROR' $(HANDOFF)/logs/$(2).log
	test -s $@
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------
HANDOFF_LANE_RUN = env NUM_CORES=$(HANDOFF_THREADS) LANE_BUILD=$(LANE) HANDOFF_OUTPUT=$@ \
  $(HANDOFF_OPENROAD) flow/lane/handoff.tcl

$(HANDOFF)/lane/lane.gds: $(LANE)/final/lane.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lane/lane.lef: $(LANE)/views/lane.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lane/lane_%.lib: $(LANE)/views/lane_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lane/lane.v: $(LANE)/final/lane.odb flow/lane/handoff.tcl
	$(call handoff_session,HANDOFF_VIEW=netlist $(HANDOFF_LANE_RUN),lane_netlist)

$(HANDOFF)/lane/lane_%.spef: $(LANE)/final/lane.odb flow/lane/handoff.tcl
	$(call handoff_session,HANDOFF_VIEW=$* $(HANDOFF_LANE_RUN),lane_spef_$*)

$(HANDOFF)/lane/lane_%.sdc: constraints/lane_%.sdc $(LANE)/final/lane.odb flow/lane/handoff.tcl \
    $(HANDOFF)/lane/lane_ss.spef $(HANDOFF)/lane/lane_ff.spef
	$(call handoff_session,HANDOFF_VIEW=$* HANDOFF_SPEF_SS=$(HANDOFF)/lane/lane_ss.spef \
	  HANDOFF_SPEF_FF=$(HANDOFF)/lane/lane_ff.spef $(HANDOFF_LANE_RUN),lane_sdc_$*)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
HANDOFF_RELAY_RUN = env $(RELAY_ENV) RELAY_BUILD=$(HANDOFF_RELAY) RELAY_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/relay/handoff.tcl

HANDOFF_LANE_TIMING = $(LANE_VIEWS)/lane_ss.lib $(LANE_VIEWS)/lane_ff.lib \
  $(LANE_VIEWS)/min/lane_ss.lib $(LANE_VIEWS)/min/lane_ff.lib

# The GDS is the flow's own, with every lane merged from the lane's GDS.
# The kit has no layout for the log SRAM, so its cells stay empty.
$(HANDOFF)/relay/relay.gds: $(HANDOFF_RELAY)/final/relay.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/relay/relay.lef: $(HANDOFF_RELAY)/views/relay.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/relay/relay_%.lib: $(HANDOFF_RELAY)/views/relay_%.lib
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/relay/relay.v: $(HANDOFF_RELAY)/final/relay.odb flow/relay/handoff.tcl $(HANDOFF_LANE_TIMING)
	$(call handoff_session,HANDOFF_VIEW=netlist $(HANDOFF_RELAY_RUN),relay_netlist)

$(HANDOFF)/relay/relay_%.spef: $(HANDOFF_RELAY)/final/relay.odb flow/relay/handoff.tcl
	$(call handoff_session,HANDOFF_VIEW=$* $(HANDOFF_RELAY_RUN),relay_spef_$*)

$(HANDOFF)/relay/relay_%.sdc: constraints/relay_%.sdc $(HANDOFF_RELAY)/final/relay.odb \
    flow/relay/handoff.tcl $(HANDOFF_LANE_TIMING) $(HANDOFF)/relay/relay_ss.spef $(HANDOFF)/relay/relay_ff.spef
	$(call handoff_session,HANDOFF_VIEW=$* HANDOFF_SDC=constraints/relay_$*.sdc \
	  HANDOFF_SPEF_SS=$(HANDOFF)/relay/relay_ss.spef HANDOFF_SPEF_FF=$(HANDOFF)/relay/relay_ff.spef \
	  $(HANDOFF_RELAY_RUN),relay_sdc_$*)

# ----------------------------------------------------------------------------
# Manifests
# ----------------------------------------------------------------------------
# One row a file: its view, corner and mode, size and notes. A Liberty
# view's operating point is read from the file itself. The SPEF of every
# corner comes from the one RC model of the kit's rules, and the note says
# whether the files differ in more than their date line.
HANDOFF_OPERATING = awk '/nom_voltage/ {v = $$3} /nom_temperature/ {t = $$3} END {gsub(";", "", v); gsub(";", "", t); if (v == "" || t == "") exit 1; print v " V, " t " C"}'

define HANDOFF_SHELL
row() { printf '%-16s %-12s %-6s %-6s %10s  %s\n' "$$1" "$$2" "$$3" "$$4" "$$(stat -c %s "$$1")" "$$5"; }; \
same_rc() { cmp -s <(grep -v '^\*DATE' "$$1") <(grep -v '^\*DATE' "$$2"); }
endef

# The rows common to both levels
define handoff_rows
	cd $(@D) || exit 1; $(HANDOFF_SHELL); { \
	  printf '%-16s %-12s %-6s %-6s %10s  %s\n' file view corner mode bytes notes; \
	  row $(1).gds layout - - "$(2)"; \
	  row $(1).lef abstract - - ""; \
	  row $(1).v netlist - - ""; \
	  for corner in $(HANDOFF_CORNERS); do \
	    point=$$($(HANDOFF_OPERATING) $(1)_$$corner.lib) || exit 1; \
	    row $(1)_$$corner.lib liberty $$corner func "$$point$(3)"; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do row $(1)_$$corner.spef parasitics $$corner - ""; done; \
	  for mode in $(HANDOFF_MODES); do row $(1)_$$mode.sdc constraints ss+ff $$mode "$(4)"; done; \
	  echo; \
	  echo "SPEF: extract_parasitics with the kit's rcx_patterns.rules, one corner a session."; \
	  if same_rc $(1)_ss.spef $(1)_tt.spef && same_rc $(1)_ss.spef $(1)_ff.spef; then \
	    echo "The rules hold one RC model: the three files differ only in their date line."; \
	  else \
	    echo "The three files differ in their RC values."; \
	  fi; \
	  echo "SDC: written from constraints/ with the SS and FF parasitics read, so that"; \
	  echo "every budget at the mean clock arrival names its reference register."; \
	} | sed 's/ *$$//' >> MANIFEST.txt.new
endef

$(HANDOFF)/lane/MANIFEST.txt: $(HANDOFF_LANE_FILES)
	echo "# MANIFEST.txt : lane hand-off views, generated by make handoff (flow/handoff.mk)" > $@.new
	echo "# from $(abspath $(LANE)) at commit $$(git describe --always --dirty)" >> $@.new
	echo >> $@.new
	$(call handoff_rows,lane,,,)
	echo "No lane view rests on the SRAM model, because the lane holds no SRAM." >> $@.new
	mv $@.new $@

$(HANDOFF)/relay/MANIFEST.txt: $(HANDOFF_RELAY_FILES)
	echo "# MANIFEST.txt : top-level hand-off views, generated by make handoff (flow/handoff.mk)" > $@.new
	echo "# from $(abspath $(HANDOFF_RELAY)) and the lane views in $(abspath $(LANE_VIEWS))" >> $@.new
	echo "# at commit $$(git describe --always --dirty)" >> $@.new
	echo >> $@.new
	$(call handoff_rows,relay,lanes merged; SRAM cells empty,; ESTIMATE (SRAM),SRAM derate)
	echo "GDS: every lane is merged from the lane's own GDS. The kit has no layout for" >> $@.new
	echo "fakeram_256x64, so its eight cells are empty and take the SRAM's own layout." >> $@.new
	echo "ESTIMATE (SRAM): the log SRAM has a typical view only, which every corner" >> $@.new
	echo "takes, derated by 0.90 early and 1.10 late in both modes' SDC. Every path" >> $@.new
	echo "through a log SRAM in the top's Liberty views is therefore an estimate." >> $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-lane handoff-relay
handoff-lane:  $(HANDOFF)/lane/MANIFEST.txt
handoff-relay: $(HANDOFF)/relay/MANIFEST.txt
handoff:       handoff-lane handoff-relay
