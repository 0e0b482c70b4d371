# Metal-only ECO trial on a copy of the final database, in $(B)/eco_trial:
# make eco-trial [ECO_EDITS=tests/cases/eco/trial_edits.tsv] [ECO_START=$(B)/9_final.odb]

ECO_START ?= $(B)/9_final.odb
ECO_START_DEF ?= $(basename $(ECO_START)).def
ECO_EDITS ?= tests/cases/eco/trial_edits.tsv
ECO = $(B)/eco_trial

.PHONY: eco-trial eco-trial-faults
eco-trial: $(ECO)/slack_spread.tsv
	@grep -q "^SIGNOFF PARTIAL" $(ECO)/logs/signoff.log || { grep "^SIGNOFF" $(ECO)/logs/signoff.log; exit 1; }

$(ECO)/eco_edit.odb: $(ECO_START) $(ECO_EDITS) scripts/metal_eco_edit.py scripts/metal_eco_shapes.py
	@mkdir -p $(ECO)/logs
	$(ODB_PYTHON) scripts/metal_eco_edit.py $(ECO_START) $(ECO_EDITS) $(ECO) > $(ECO)/logs/edit.log 2>&1 \
	  || { tail -n 5 $(ECO)/logs/edit.log; exit 1; }
	@grep -A 100 "^metal_eco_edit:" $(ECO)/logs/edit.log

$(ECO)/scratch.def: $(ECO)/eco_edit.odb scripts/metal_eco_hold.py scripts/metal_eco_shapes.py
	$(ODB_PYTHON) scripts/metal_eco_hold.py $< $(ECO)/changed_nets.txt $@ > $(ECO)/logs/hold.log 2>&1 \
	  || { tail -n 5 $(ECO)/logs/hold.log; exit 1; }
	@grep "^metal_eco_hold:" $(ECO)/logs/hold.log

$(ECO)/scratch_routed.odb: $(ECO)/scratch.def flow/metal_eco.tcl
	ECO_DIR=$(ECO) $(OPENROAD) -log $(ECO)/logs/route.log flow/metal_eco.tcl > /dev/null \
	  || { tail -n 5 $(ECO)/logs/route.log; exit 1; }
	@grep "^metal eco:" $(ECO)/logs/route.log

$(ECO)/9_eco.odb: $(ECO)/scratch_routed.odb scripts/metal_eco_splice.py
	$(ODB_PYTHON) scripts/metal_eco_splice.py $(ECO)/eco_edit.odb $< $(ECO)/changed_nets.txt \
	  $@ $(ECO)/9_eco.def $(ECO)/9_eco.v > $(ECO)/logs/splice.log 2>&1 || { tail -n 5 $(ECO)/logs/splice.log; exit 1; }
	@grep "^metal_eco_splice:" $(ECO)/logs/splice.log

# cells, held wires and function against the start
$(ECO)/check.log: $(ECO)/9_eco.odb scripts/metal_eco_check.py
	$(ODB_PYTHON) scripts/metal_eco_check.py $(ECO_START) $< $(ECO)/changed_nets.txt \
	  --defs $(ECO_START_DEF) $(ECO)/9_eco.def > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(ok|FAIL)" $@

# the router's rules around the changed nets, with every wire regular again
$(ECO)/drc.log: $(ECO)/9_eco.odb flow/metal_eco_drc.tcl
	ECO_DIR=$(ECO) ECO_ODB=$< $(OPENROAD) flow/metal_eco_drc.tcl > $@.tmp 2>&1 || { grep "^metal eco drc" $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep "^metal eco drc: [0-9]" $@

# Each check must fail on its planted fault. odd_inversion needs an inverter pair among the edits:
# make eco-trial-faults ECO_FAULTS="held_wire crossed_pins" for an ECO of like-pin swaps alone.
ECO_FAULTS ?= held_wire odd_inversion crossed_pins
eco-trial-faults: $(ECO)/9_eco.odb
	@for fault in $(ECO_FAULTS); do \
	  log=$(ECO)/logs/fault_$$fault.log; \
	  if $(ODB_PYTHON) scripts/metal_eco_check.py $(ECO_START) $< $(ECO)/changed_nets.txt --damage $$fault > $$log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; \
	  elif ! grep -q "^damage:" $$log; then echo "fault $$fault: not planted"; tail -n 2 $$log; exit 1; \
	  else echo "fault $$fault: caught ($$(grep -m1 '^FAIL' $$log))"; fi; \
	done
	@log=$(ECO)/logs/fault_drc.log; \
	if ECO_DIR=$(ECO) ECO_ODB=$< ECO_DAMAGE=1 $(OPENROAD) flow/metal_eco_drc.tcl > $$log 2>&1; \
	then echo "fault moved_cell: not caught"; exit 1; \
	elif ! grep -q "^damage:" $$log; then echo "fault moved_cell: not planted"; tail -n 2 $$log; exit 1; \
	else echo "fault moved_cell: caught ($$(grep -m1 '^metal eco drc: [0-9]' $$log))"; fi

$(ECO)/9_eco.gds: $(ECO)/9_eco.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$< -rd gds=$@ -rd top=$(TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_FILES)" \
	  -rd allow_empty='fake.*' > $(ECO)/logs/gds.log 2>&1 || { tail -n 5 $(ECO)/logs/gds.log; exit 1; }

$(ECO)/signoff.toml: signoff/sounding_correlator.toml scripts/metal_eco_config.py $(ECO)/9_eco.odb
	python3 scripts/metal_eco_config.py $< $(ECO_START) $(ECO)/9_eco.odb $(ECO)/9_eco.gds $@

# The verdict is judged by eco-trial, after the slack comparison.
$(ECO)/signoff/report.json: $(ECO)/signoff.toml $(ECO)/9_eco.gds $(ECO)/check.log $(ECO)/drc.log $(MACRO_VIEWS)
	signoff run $< --only frozen,slack,routing --out $(ECO)/signoff -j $(NUM_THREADS) 2>&1 | tee $(ECO)/logs/signoff.log

# Setup at SS and hold at FF in func mode, one corner a session; the SS session extracts.
$(ECO)/before.spef $(ECO)/slack_before_ss.tsv &: $(ECO_START) flow/metal_eco_slack.tcl | $(KIT_LIBS)
	@mkdir -p $(ECO)/logs
	FLOW_CORNERS=ss SLACK_ODB=$(ECO_START) SLACK_SPEF=$(ECO)/before.spef SLACK_EXTRACT=1 SLACK_OUT=$(ECO)/slack_before_ss.tsv \
	  $(OPENROAD) -log $(ECO)/logs/slack_before_ss.log flow/metal_eco_slack.tcl > /dev/null
$(ECO)/slack_before_ff.tsv: $(ECO)/before.spef
	FLOW_CORNERS=ff SLACK_ODB=$(ECO_START) SLACK_SPEF=$< SLACK_EXTRACT=0 SLACK_OUT=$@ \
	  $(OPENROAD) -log $(ECO)/logs/slack_before_ff.log flow/metal_eco_slack.tcl > /dev/null
$(ECO)/after.spef $(ECO)/slack_after_ss.tsv &: $(ECO)/9_eco.odb flow/metal_eco_slack.tcl | $(KIT_LIBS)
	FLOW_CORNERS=ss SLACK_ODB=$< SLACK_SPEF=$(ECO)/after.spef SLACK_EXTRACT=1 SLACK_OUT=$(ECO)/slack_after_ss.tsv \
	  $(OPENROAD) -log $(ECO)/logs/slack_after_ss.log flow/metal_eco_slack.tcl > /dev/null
$(ECO)/slack_after_ff.tsv: $(ECO)/after.spef
	FLOW_CORNERS=ff SLACK_ODB=$(ECO)/9_eco.odb SLACK_SPEF=$< SLACK_EXTRACT=0 SLACK_OUT=$@ \
	  $(OPENROAD) -log $(ECO)/logs/slack_after_ff.log flow/metal_eco_slack.tcl > /dev/null

$(ECO)/slack_spread.tsv: $(ECO)/slack_before_ss.tsv $(ECO)/slack_after_ss.tsv $(ECO)/slack_before_ff.tsv \
    $(ECO)/slack_after_ff.tsv $(ECO)/signoff/report.json scripts/metal_eco_spread.py
	python3 scripts/metal_eco_spread.py $(ECO)
