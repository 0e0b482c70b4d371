# Revision 2 as a metal-only ECO on the final database of release 1.2: make rev2-eco
# The spliced database goes through the flow's own final stage in the ECO's build folder.

REV2 ?= build/rev2
REV2_FLOW = $(REV2)/flow
REV2_ECO = $(REV2)/eco
REV2_START ?= $(B)/9_final.odb
REV2_LAYER ?= M4
REV2_ECO_FILES = eco/rev2_gates.tsv eco/rev2_slots.tsv scripts/eco_rev2.py scripts/eco_logic.py

.PHONY: rev2-eco rev2-gds rev2-taps
# The rules stay out of a make that runs in the ECO's own folder (views and checks there).
ifneq ($(abspath $(B)),$(abspath $(REV2_FLOW)))
rev2-eco: $(REV2_FLOW)/9_final.odb $(REV2_FLOW)/9_final.gds

# finding, cutting and connecting
$(REV2_ECO)/eco_edit.odb: $(REV2_START) $(REV2_ECO_FILES) | $(KIT_LIBS)
	@mkdir -p $(REV2_ECO)/logs
	$(ODB_PYTHON) scripts/eco_rev2.py $(REV2_START) eco/rev2_gates.tsv eco/rev2_slots.tsv "$(B)/kit/*_SS_*.lib" \
	  $(REV2_ECO) --top-layer $(REV2_LAYER) > $(REV2_ECO)/logs/edit.log 2>&1 || { grep -v "^[0-9]*#" $(REV2_ECO)/logs/edit.log | tail -n 5; exit 1; }
	@grep "^eco_rev2:" $(REV2_ECO)/logs/edit.log

# routing the changed nets with every other wire held
$(REV2_ECO)/scratch.def: $(REV2_ECO)/eco_edit.odb scripts/metal_eco_hold.py scripts/metal_eco_shapes.py
	$(ODB_PYTHON) scripts/metal_eco_hold.py $< $(REV2_ECO)/changed_nets.txt $@ > $(REV2_ECO)/logs/hold.log 2>&1 \
	  || { tail -n 5 $(REV2_ECO)/logs/hold.log; exit 1; }
	@grep "^metal_eco_hold:" $(REV2_ECO)/logs/hold.log

$(REV2_ECO)/scratch_routed.odb: $(REV2_ECO)/scratch.def flow/metal_eco.tcl
	ECO_DIR=$(REV2_ECO) ECO_MAX_ROUTING_LAYER=$(REV2_LAYER) $(OPENROAD) -log $(REV2_ECO)/logs/route.log flow/metal_eco.tcl > /dev/null \
	  || { tail -n 5 $(REV2_ECO)/logs/route.log; exit 1; }
	@grep "^metal eco:" $(REV2_ECO)/logs/route.log

# splicing the new wires into the patched database, then the final stage there
$(REV2_FLOW)/8_eco.odb: $(REV2_ECO)/scratch_routed.odb scripts/metal_eco_splice.py
	@mkdir -p $(REV2_FLOW)/logs $(REV2_FLOW)/reports
	$(ODB_PYTHON) scripts/metal_eco_splice.py $(REV2_ECO)/eco_edit.odb $< $(REV2_ECO)/changed_nets.txt \
	  $@ $(REV2_ECO)/spliced.def $(REV2_ECO)/spliced.v > $(REV2_ECO)/logs/splice.log 2>&1 \
	  || { tail -n 5 $(REV2_ECO)/logs/splice.log; exit 1; }
	@grep "^metal_eco_splice:" $(REV2_ECO)/logs/splice.log

$(REV2_FLOW)/9_final.odb: $(REV2_FLOW)/8_eco.odb flow/final.tcl flow/common.tcl $(SDC_FILES) | $(KIT_LIBS)
	BUILD=$(REV2_FLOW) $(OPENROAD) -log $(REV2_FLOW)/logs/9_final.log flow/final.tcl > /dev/null \
	  || { tail -n 5 $(REV2_FLOW)/logs/9_final.log; exit 1; }
$(REV2_FLOW)/9_final.def $(REV2_FLOW)/9_final.v $(REV2_FLOW)/9_final.sdc $(REV2_FLOW)/9_final.spef: $(REV2_FLOW)/9_final.odb

rev2-gds: $(REV2_FLOW)/9_final.gds
$(REV2_FLOW)/9_final.gds: $(REV2_FLOW)/9_final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ -rd top=$(TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_FILES)" \
	  -rd allow_empty='fake.*' > $(REV2_FLOW)/logs/9_gds.log 2>&1 || { tail -n 5 $(REV2_FLOW)/logs/9_gds.log; exit 1; }
	@tail -n 3 $(REV2_FLOW)/logs/9_gds.log

# Base slack at SS (setup) and FF (hold) through the driver of every tapped net
rev2-taps: $(REV2_ECO)/taps_ss.tsv $(REV2_ECO)/taps_ff.tsv
$(REV2_ECO)/taps_%.tsv: $(REV2_ECO)/eco_edit.odb flow/eco_rev2_taps.tcl | $(KIT_LIBS)
	FLOW_CORNERS=$* TAPS_ODB=$(REV2_START) TAPS_SPEF=$(basename $(REV2_START)).spef TAPS_LIST=$(REV2_ECO)/taps.tsv \
	  TAPS_OUT=$@ $(OPENROAD) -log $(REV2_ECO)/logs/taps_$*.log flow/eco_rev2_taps.tcl > /dev/null \
	  || { tail -n 3 $(REV2_ECO)/logs/taps_$*.log; exit 1; }

endif

# Slack of every endpoint before and after the ECO, setup at SS and hold at FF in func mode, from
# each database's own SPEF, and the spread by class: make rev2-spread
ifneq ($(abspath $(B)),$(abspath $(REV2_FLOW)))
.PHONY: rev2-spread
rev2-spread: $(REV2_ECO)/spread.txt
$(REV2_ECO)/slack_before_%.tsv: $(REV2_START) flow/metal_eco_slack.tcl | $(KIT_LIBS)
	@mkdir -p $(REV2_ECO)/logs
	FLOW_CORNERS=$* SLACK_ODB=$(REV2_START) SLACK_SPEF=$(basename $(REV2_START)).spef SLACK_EXTRACT=0 SLACK_OUT=$@ \
	  $(OPENROAD) -log $(REV2_ECO)/logs/slack_before_$*.log flow/metal_eco_slack.tcl > /dev/null
$(REV2_ECO)/slack_after_%.tsv: $(REV2_FLOW)/9_final.odb flow/metal_eco_slack.tcl | $(KIT_LIBS)
	FLOW_CORNERS=$* SLACK_ODB=$(REV2_FLOW)/9_final.odb SLACK_SPEF=$(REV2_FLOW)/9_final.spef SLACK_EXTRACT=0 SLACK_OUT=$@ \
	  $(OPENROAD) -log $(REV2_ECO)/logs/slack_after_$*.log flow/metal_eco_slack.tcl > /dev/null
$(REV2_ECO)/spread.txt: $(foreach side,before after,$(foreach corner,ss ff,$(REV2_ECO)/slack_$(side)_$(corner).tsv)) \
    $(REV2_ECO)/eco_edit.odb scripts/eco_rev2_spread.py
	python3 scripts/eco_rev2_spread.py $(REV2_ECO)
endif

# layout picture of the ECO'd design: spare sets used in red, the changed nets' wires in blue
ifneq ($(abspath $(B)),$(abspath $(REV2_FLOW)))
.PHONY: rev2-picture
rev2-picture: $(REV2_FLOW)/9_final.odb
	@mkdir -p $(REV2_FLOW)/reports
	$(ODB_PYTHON) scripts/render_units.py $< $(REV2_FLOW)/reports/eco.png --spares \
	  --used $(REV2_ECO)/used_spares.txt --changed $(REV2_ECO)/changed_nets.txt
endif
