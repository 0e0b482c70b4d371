# Physical flow of sounding_correlator: make synth, floorplan, scan, gplace, place, cts, grt, route, eco, final, gds

NUM_THREADS ?= 8
B ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export NUM_THREADS B RTL_FILES
export BUILD := $(B)

# Flow settings: the block's, or a derivative's file that includes them (flow/u6/config.mk)
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)
FLOW_CONFIGS := $(sort flow/config.mk $(FLOW_CONFIG))
export FLOW_CONFIG

# Every stage key lists the RTL, so RTL without the top would change the keys of a level's folder
# and start its flow again from synthesis. make rev2-STAGE and u6-STAGE pass the tree's RTL.
ifeq ($(if $(RTL_FILES),$(shell grep -lE '^\s*module\s+$(TOP)\b' $(RTL_FILES) 2>/dev/null)),)
$(error RTL_FILES hold no module $(TOP) of $(FLOW_CONFIG): give the design's own RTL, as make rev2-STAGE and u6-STAGE do)
endif

OPENROAD = $(MEMORY) openroad -exit -no_init -threads $(NUM_THREADS)
ODB_PYTHON = $(MEMORY) openroad -exit -no_init -threads $(NUM_THREADS) -python
STAMP = python3 scripts/stamp.py
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all picture unit-picture spare-picture power-estimate power-groups hold-slacks hold-correlation wire-correlation clock-report clock-branches check-clock-branches-faults synth floorplan scan gplace place cts grt route eco clock-slew final gds ci ci-flow check-stage check-floorplan check-floorplan-faults check-spares check-spares-faults early early-synth check-clock-skew memory-report macro-views clean FORCE
all: gds

$(B)/kit/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(B)/kit/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

KIT_LIBS = $(sort $(SS_LIBS) $(FF_LIBS) $(TT_LIBS) $(SS_DRIVER_LIB) $(FF_DRIVER_LIB) $(TT_DRIVER_LIB))

# SRAM views without power, for sign-off
MACRO_VIEWS = $(B)/views/fakeram7_2048x39.lib $(B)/views/fakeregfile_64x64.lib
macro-views: $(MACRO_VIEWS)
$(B)/views/%.lib: $(LIB_DIR)/%.lib scripts/power_free_view.py
	@mkdir -p $(@D)
	python3 scripts/power_free_view.py $< $@

# Each stage runs again only when the content of one of its inputs changes: the key file is
# rewritten only then, and the stage's product depends on the key alone.

synth: $(B)/1_synth.v
$(B)/keys/synth: $(RTL_FILES) flow/synth.tcl $(FLOW_CONFIGS) $(SYNTH_LIBS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --value "rtl=$(RTL_FILES)"
$(B)/1_synth.v: $(B)/keys/synth
	@mkdir -p $(B)/reports $(B)/logs
	yosys -q -l $(B)/logs/1_synth.log -c flow/synth.tcl

floorplan: $(B)/2_floorplan.odb
$(B)/keys/floorplan: $(B)/1_synth.v flow/common.tcl flow/floorplan.tcl flow/pdn.tcl scripts/floorplan.py \
    floorplan/pin_order.tsv $(FLOW_CONFIGS) $(OUTLINE_FILES) $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/2_floorplan.odb: $(B)/keys/floorplan | $(KIT_LIBS)
	$(OPENROAD) -log $(B)/logs/2_1_init.log flow/floorplan.tcl
	$(ODB_PYTHON) -log $(B)/logs/2_2_macros_pins.log scripts/floorplan.py $(B)/2_1_init.odb $(B)/2_2_macros_pins.odb
	$(OPENROAD) -log $(B)/logs/2_3_pdn.log flow/pdn.tcl

scan: $(B)/3_scan.odb
$(B)/keys/scan: $(B)/2_floorplan.odb scripts/scan_swap.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/3_scan.odb: $(B)/keys/scan
	$(ODB_PYTHON) -log $(B)/logs/3_scan.log scripts/scan_swap.py $(B)/2_floorplan.odb $@

gplace: $(B)/4_gplace.odb
$(B)/keys/gplace: $(B)/3_scan.odb flow/common.tcl flow/wire_rc.tcl flow/gplace.tcl scripts/spare_cells.py scripts/scan_stitch.py $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/4_gplace.odb: $(B)/keys/gplace
	$(OPENROAD) -log $(B)/logs/4_1_gplace.log flow/gplace.tcl
	$(ODB_PYTHON) -log $(B)/logs/4_2_spares.log scripts/spare_cells.py $(B)/4_1_gplace.odb $(B)/4_2_spares.odb \
	  --report $(B)/reports/spares.tsv
	$(ODB_PYTHON) -log $(B)/logs/4_3_stitch.log scripts/scan_stitch.py $(B)/4_2_spares.odb $@

place: $(B)/5_place.odb
$(B)/keys/place: $(B)/4_gplace.odb flow/common.tcl flow/wire_rc.tcl flow/place.tcl $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/5_place.odb: $(B)/keys/place
	$(OPENROAD) -log $(B)/logs/5_place.log flow/place.tcl

cts: $(B)/6_cts.odb
$(B)/keys/cts: $(B)/5_place.odb flow/common.tcl flow/wire_rc.tcl flow/cts.tcl flow/leaf_sizing.tcl $(FLOW_CONFIGS) $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/6_1_cts.odb: $(B)/keys/cts
	$(OPENROAD) -log $(B)/logs/6_1_cts.log flow/cts.tcl

# Once the tree is built the chains are stitched again, flop by flop along each clock leaf.
$(B)/keys/cts_repair: $(B)/6_1_cts.odb scripts/scan_stitch.py flow/common.tcl flow/wire_rc.tcl flow/hold_cells.tcl flow/cts_repair.tcl $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/6_cts.odb: $(B)/keys/cts_repair
	$(ODB_PYTHON) -log $(B)/logs/6_2_stitch.log scripts/scan_stitch.py --by-leaf $(B)/6_1_cts.odb $(B)/6_2_stitch.odb
	$(OPENROAD) -log $(B)/logs/6_3_repair.log flow/cts_repair.tcl

grt: $(B)/7_1_grt.odb
$(B)/keys/grt: $(B)/6_cts.odb flow/common.tcl flow/wire_rc.tcl flow/clock_leaves.tcl flow/leaf_sizing.tcl flow/hold_cells.tcl flow/global_route.tcl $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/7_1_grt.odb: $(B)/keys/grt
	$(OPENROAD) -log $(B)/logs/7_0_leaves.log flow/clock_leaves.tcl
	$(OPENROAD) -log $(B)/logs/7_1_grt.log flow/global_route.tcl

route: $(B)/7_route.odb
$(B)/keys/route: $(B)/7_1_grt.odb flow/common.tcl flow/wire_rc.tcl flow/detail_route.tcl $(FLOW_CONFIGS) $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/7_route.odb: $(B)/keys/route
	$(OPENROAD) -log $(B)/logs/7_2_route.log flow/detail_route.tcl

eco: $(B)/8_eco.odb
$(B)/keys/eco: $(B)/7_route.odb flow/common.tcl flow/wire_rc.tcl flow/eco.tcl flow/eco_apply.tcl $(FLOW_CONFIGS) $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/8_eco.odb: $(B)/keys/eco
	$(OPENROAD) -log $(B)/logs/8_eco.log flow/eco.tcl
	$(OPENROAD) -log $(B)/logs/8_eco_apply.log flow/eco_apply.tcl

# Clock nets over the slew target at TT are laid again by the metal-only ECO route, every other
# wire held, with M2 and M3 nearly full to the global router so that the long runs go higher. A
# build with no such net copies the database unchanged.
CLOCK_SLEW_TARGET = 55
CLOCK_SLEW = $(B)/clock_slew
clock-slew: $(B)/8_clock.odb
$(B)/keys/clock_slew: $(B)/8_eco.odb flow/common.tcl flow/wire_rc.tcl flow/clock_slew.tcl flow/metal_eco.tcl \
    scripts/unroute_nets.py scripts/metal_eco_hold.py scripts/metal_eco_shapes.py scripts/metal_eco_splice.py $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) --value "target=$(CLOCK_SLEW_TARGET)"
$(B)/8_clock.odb: $(B)/keys/clock_slew
	rm -rf $(CLOCK_SLEW)
	mkdir -p $(CLOCK_SLEW)
	FLOW_CORNERS=tt CLOCK_SLEW_ODB=$(B)/8_eco.odb CLOCK_SLEW_DIR=$(CLOCK_SLEW) CLOCK_SLEW_TARGET=$(CLOCK_SLEW_TARGET) \
	  $(OPENROAD) -log $(B)/logs/8_1_clock_slew.log flow/clock_slew.tcl
	@grep "^clock_slew:" $(B)/logs/8_1_clock_slew.log
	if [ -s $(CLOCK_SLEW)/changed_nets.txt ]; then \
	  $(ODB_PYTHON) -log $(B)/logs/8_2_clock_edit.log scripts/unroute_nets.py $(B)/8_eco.odb $(CLOCK_SLEW)/changed_nets.txt $(CLOCK_SLEW)/eco_edit.odb \
	  && $(ODB_PYTHON) -log $(B)/logs/8_3_clock_hold.log scripts/metal_eco_hold.py $(CLOCK_SLEW)/eco_edit.odb $(CLOCK_SLEW)/changed_nets.txt $(CLOCK_SLEW)/scratch.def \
	  && ECO_DIR=$(CLOCK_SLEW) ECO_LAYER_ADJUSTMENT="M2-M3 0.95" $(OPENROAD) -log $(B)/logs/8_4_clock_route.log flow/metal_eco.tcl \
	  && $(ODB_PYTHON) -log $(B)/logs/8_5_clock_splice.log scripts/metal_eco_splice.py $(CLOCK_SLEW)/eco_edit.odb $(CLOCK_SLEW)/scratch_routed.odb \
	       $(CLOCK_SLEW)/changed_nets.txt $@ $(CLOCK_SLEW)/spliced.def $(CLOCK_SLEW)/spliced.v; \
	else cp $(B)/8_eco.odb $@; fi

FINAL_VIEWS = $(B)/9_final.def $(B)/9_final.v $(B)/9_final.sdc $(B)/9_final.spef
final: $(B)/9_final.odb $(FINAL_VIEWS)
$(B)/keys/final: $(B)/8_clock.odb flow/common.tcl flow/wire_rc.tcl flow/final.tcl $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)
$(B)/9_final.odb: $(B)/keys/final
	$(OPENROAD) -log $(B)/logs/9_final.log flow/final.tcl
$(FINAL_VIEWS): $(B)/9_final.odb

# Stream-out from the final DEF: standard cells from the kit's GDS, SRAMs as empty boxes
gds: $(B)/9_final.gds
$(B)/9_final.gds: $(B)/9_final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def=$(B)/9_final.def -rd gds=$@ -rd top=$(TOP) \
	  -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_FILES)" \
	  -rd allow_empty='fake.*' > $(B)/logs/9_gds.log 2>&1 || { tail -n 5 $(B)/logs/9_gds.log; exit 1; }
	@tail -n 3 $(B)/logs/9_gds.log

# Peak memory of each stage: every OpenROAD command of a stage runs under GNU time, which appends
# its wall time, peak resident size, exit status and command to $(B)/logs/<stage>.odb.mem. MEMORY
# is set for the stage products alone (private, so no other target is timed), and nothing that
# the stages write changes. Synthesis is taken from the peak that Yosys logs itself.
# make memory-report gathers them.
STAGE_PRODUCTS = $(addprefix $(B)/,2_floorplan.odb 3_scan.odb 4_gplace.odb 5_place.odb 6_1_cts.odb 6_cts.odb \
  7_1_grt.odb 7_route.odb 8_eco.odb 8_clock.odb 9_final.odb)
$(STAGE_PRODUCTS): private MEMORY = /usr/bin/time -a -o $(B)/logs/$(@F).mem -f "%e\t%M\t%x\t%C"
$(STAGE_PRODUCTS): | $(B)/logs
$(B)/logs:
	mkdir -p $@

# The latest record of each command counts, so a stage run again replaces its figures.
define MEMORY_REPORT
import glob
import os
import re
import sys

build = sys.argv[1]
rows = []
synth_log = f"{build}/logs/1_synth.log"
if os.path.isfile(synth_log):
    found = re.search(r"time: ([0-9.]+)s.*MEM: ([0-9.]+) MB peak", open(synth_log).read())
    if found:
        rows.append(("1_synth.v", 1, float(found.group(1)), float(found.group(2)) / 1024, 0, "yosys, from its log"))
for path in sorted(glob.glob(f"{build}/logs/*.odb.mem")):
    latest = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 4:
            latest[fields[3]] = fields
    if latest:
        peak = max(latest.values(), key=lambda fields: int(fields[1]))
        rows.append((os.path.basename(path)[:-4], len(latest), sum(float(fields[0]) for fields in latest.values()),
                     int(peak[1]) / 1048576, sum(fields[2] != "0" for fields in latest.values()),
                     peak[3].split(" -log ")[-1].split()[0]))
if not rows:
    sys.exit(f"memory-report: no records in {build}/logs (*.odb.mem, 1_synth.log)")
print("stage\tcommands\tseconds\tpeak_gb\tfailed\tpeak_at")
for row in rows:
    print("%s\t%d\t%.0f\t%.2f\t%d\t%s" % row)
endef
export MEMORY_REPORT

memory-report:
	@mkdir -p $(B)/reports
	@python3 -c "$$MEMORY_REPORT" $(B) > $(B)/reports/memory.tsv.new && mv $(B)/reports/memory.tsv.new $(B)/reports/memory.tsv
	@cat $(B)/reports/memory.tsv

# Clock insertion delay and skew at registers and SRAM clock pins, one session a corner:
# make clock-report STAGE=6_cts (after routing, the final SPEF is read)
clock-report: $(B)/$(STAGE).odb | $(KIT_LIBS)
	@status=0; for corner in ss tt ff; do \
	  FLOW_CORNERS=$$corner REPORT_ODB=$(B)/$(STAGE).odb REPORT_FILE=$(B)/reports/clock_$(STAGE)_$$corner.txt \
	    $(if $(filter 9_final,$(STAGE)),REPORT_SPEF=$(B)/9_final.spef) \
	    $(OPENROAD) -log $(B)/logs/clock_$(STAGE)_$$corner.log flow/clock_report.tcl > /dev/null || status=1; \
	  cat $(B)/reports/clock_$(STAGE)_$$corner.txt; \
	done; exit $$status

# Skew of the core clock at the registers at SS, from the report above, then its two planted
# faults: make check-clock-skew STAGE=9_final (after make clock-report STAGE=9_final)
CLOCK_SKEW_CHECK = python3 scripts/check_clock_skew.py $(B)/reports/clock_$(STAGE)_ss.txt --database $(B)/$(STAGE).odb
check-clock-skew:
	$(CLOCK_SKEW_CHECK)
	@mkdir -p $(B)/logs
	@for fault in late missing; do \
	  if $(CLOCK_SKEW_CHECK) --damage $$fault > $(B)/logs/clock_skew_fault_$$fault.log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; \
	  else echo "fault $$fault: caught ($$(grep -m1 '^FAIL' $(B)/logs/clock_skew_fault_$$fault.log))"; fi; \
	done

# Clock arrival by branch (free registers, each clock gate, each SRAM), one session a corner:
# make clock-branches STAGE=6_cts; the final stage reads the final SPEF, global route its guides
clock-branches: $(B)/$(STAGE).odb | $(KIT_LIBS)
	@status=0; for corner in ss tt ff; do \
	  FLOW_CORNERS=$$corner REPORT_ODB=$(B)/$(STAGE).odb \
	    $(if $(filter 9_final,$(STAGE)),REPORT_SPEF=$(B)/9_final.spef) \
	    $(if $(filter 7_1_grt,$(STAGE)),REPORT_PARASITICS=global_routing) \
	    $(OPENROAD) flow/clock_branches.tcl > $(B)/reports/clock_branches_$(STAGE)_$$corner.txt 2>&1 || status=1; \
	  grep -E "registers|FAIL" $(B)/reports/clock_branches_$(STAGE)_$$corner.txt; \
	done; exit $$status

# The branch report must fail on a register taken off its clock and on a late leaf. A build
# folder that holds only the final products takes CLOCK_FAULT_STAGE=9_final, read with its SPEF.
CLOCK_FAULT_STAGE ?= 6_cts
check-clock-branches-faults: $(B)/$(CLOCK_FAULT_STAGE).odb | $(KIT_LIBS)
	@for fault in unclocked late; do \
	  if FLOW_CORNERS=ss REPORT_ODB=$(B)/$(CLOCK_FAULT_STAGE).odb REPORT_FAULT=$$fault$(if $(filter 9_final,$(CLOCK_FAULT_STAGE)), REPORT_SPEF=$(B)/9_final.spef) $(OPENROAD) flow/clock_branches.tcl \
	      > $(B)/logs/clock_branches_fault_$$fault.log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; else echo "fault $$fault: caught"; fi; \
	done

# stage checks: constraints that match nothing, unconstrained endpoints, open supplies
check-stage: $(B)/4_gplace.odb
	CHECK_ODB=$(B)/4_gplace.odb $(OPENROAD) -log $(B)/logs/check_stage.log flow/check_stage.tcl

# floorplan and scan targets held against the globally placed database
check-floorplan: $(B)/4_gplace.odb
	$(ODB_PYTHON) scripts/check_floorplan.py $(B)/4_gplace.odb --outline $(B)/reports/outline.txt

# The floorplan check must fail on each planted fault.
FAULTS = notch_cell pin_twin strip_orient chain_link plain_flop outline_shift
check-floorplan-faults: $(B)/4_gplace.odb
	@for fault in $(FAULTS); do \
	  if $(ODB_PYTHON) scripts/check_floorplan.py $(B)/4_gplace.odb --damage $$fault > $(B)/logs/fault_$$fault.log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; else echo "fault $$fault: caught"; fi; \
	done

# Spare cells: sets whole and tied, flops clocked and chained, every cell within 25 um of each kind.
# make check-spares SPARE_STAGE=4_gplace; the planted faults run on the globally placed database.
# After a metal-only ECO: make check-spares SPARES_USED=<used_spares.txt> SPARES_REFERENCE=<start odb>
SPARE_STAGE ?= 9_final
check-spares: $(B)/$(SPARE_STAGE).odb
	$(ODB_PYTHON) scripts/check_spares.py $< --distances $(B)/reports/spare_distance_$(SPARE_STAGE).tsv$(if $(SPARES_USED), --used $(SPARES_USED) --reference $(SPARES_REFERENCE))

# The faults of the used list build on a trial use of one spare buffer, which must pass alone.
SPARE_FAULT_STAGE ?= 4_gplace
SPARE_FAULTS = region:within untie:tie resize:resized unclock:clock unchain:chain
SPARE_USED_FAULTS = unlisted:unlisted unused_listed:unchanged moved:moved missing_listed:missing
check-spares-faults: $(B)/$(SPARE_FAULT_STAGE).odb
	@mkdir -p $(B)/logs
	@for entry in $(SPARE_FAULTS); do \
	  fault=$${entry%%:*}; word=$${entry#*:}; \
	  $(ODB_PYTHON) scripts/check_spares.py $< --damage $$fault > $(B)/logs/spare_fault_$$fault.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep "^FAIL" $(B)/logs/spare_fault_$$fault.log | grep -q "$$word"; \
	  then echo "fault $$fault: caught ($$(grep -m1 '^FAIL' $(B)/logs/spare_fault_$$fault.log))"; \
	  else echo "fault $$fault: not caught (exit $$status)"; exit 1; fi; \
	done
	@: > $(B)/logs/spares_used_none.txt
	@if $(ODB_PYTHON) scripts/check_spares.py $< --used $(B)/logs/spares_used_none.txt --reference $< --trial-use \
	    > $(B)/logs/spare_trial_use.log 2>&1 && grep -q "^trial use:" $(B)/logs/spare_trial_use.log; \
	then echo "trial use: passes ($$(grep -m1 '^trial use:' $(B)/logs/spare_trial_use.log))"; \
	else echo "trial use: fails, see $(B)/logs/spare_trial_use.log"; exit 1; fi
	@for entry in $(SPARE_USED_FAULTS); do \
	  fault=$${entry%%:*}; word=$${entry#*:}; log=$(B)/logs/spare_fault_$$fault.log; \
	  $(ODB_PYTHON) scripts/check_spares.py $< --used $(B)/logs/spares_used_none.txt --reference $< --damage $$fault \
	    > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^trial use:" $$log && grep "^FAIL" $$log | grep -q "$$word"; \
	  then echo "fault $$fault: caught ($$(grep '^FAIL' $$log | grep -m1 "$$word"))"; \
	  else echo "fault $$fault: not caught (exit $$status)"; exit 1; fi; \
	done

# Sign-off's configuration of the design that the flow settings name. EARLY_ARGS can give the
# early runs another folder (--out).
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
early: $(B)/4_gplace.odb $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(B)/4_gplace.odb $(EARLY_ARGS)

# The same on the synthesized netlist, for the levels that CI no longer places
early-synth: $(B)/1_synth.v $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(B)/1_synth.v $(EARLY_ARGS)

# The flow's part of CI, on the derivative (make u6-ci-flow): synthesis to global placement, then
# the stage checks, the floorplan and spare checks with their planted faults, and sign-off's early run.
ci-flow: check-stage check-floorplan check-floorplan-faults early
	$(MAKE) -s check-spares SPARE_STAGE=4_gplace
	$(MAKE) -s check-spares-faults
ci: ci-flow

# layout picture of a stage's database: make picture STAGE=5_place
STAGE ?= 5_place
picture: $(B)/$(STAGE).odb
	$(ODB_PYTHON) scripts/picture_shapes.py $< $(B)/reports/$(STAGE).json
	klayout -zz -r scripts/render_picture.py -rd shapes=$(B)/reports/$(STAGE).json -rd png=$(B)/reports/$(STAGE).png

# floorplan picture of the final database, cells coloured by unit
unit-picture: $(B)/9_final.odb
	$(ODB_PYTHON) scripts/render_units.py $< $(B)/reports/units.png

# the same with the spare sets over faded units
spare-picture: $(B)/9_final.odb
	$(ODB_PYTHON) scripts/render_units.py $< $(B)/reports/spares.png --spares

# Power by group (clock tree, registers, logic, repair buffers, hold cells, macros) and hold cells
# by sink, for a stage, at TT with a workload run's activity (sign-off's activity/activity.tcl):
# make power-estimate STAGE=7_1_grt ACTIVITY=...   (POWER_SPEF=... reads a SPEF instead of the
# placement estimate). make power-groups POWER_TABLE=<sign-off's power/instances.tsv> STAGE=9_final
# groups sign-off's own table.
power-estimate: $(B)/$(STAGE).odb | $(KIT_LIBS)
	@test -f "$(ACTIVITY)" || { echo "power-estimate: ACTIVITY must name an activity.tcl"; exit 1; }
	FLOW_CORNERS=tt STAGE=$(STAGE) ACTIVITY=$(ACTIVITY) POWER_SPEF=$(POWER_SPEF) OUT=$(B)/reports/power_$(STAGE).tsv \
	  $(OPENROAD) -log $(B)/logs/power_$(STAGE).log flow/power_estimate.tcl > /dev/null
	$(ODB_PYTHON) scripts/power_groups.py $< $(B)/reports/power_$(STAGE).tsv $(B)/reports/power_groups_$(STAGE).tsv
power-groups: $(B)/$(STAGE).odb
	@test -f "$(POWER_TABLE)" || { echo "power-groups: POWER_TABLE must name an instances.tsv"; exit 1; }
	$(ODB_PYTHON) scripts/power_groups.py $< $(POWER_TABLE) $(B)/reports/power_groups_$(STAGE).tsv

# Hold slack at FF by path class (flow/hold_slacks.tcl), and its change from global route to the
# routed design: make hold-correlation (after make final)
hold-slacks: $(B)/$(STAGE).odb | $(KIT_LIBS)
	FLOW_CORNERS=ff STAGE=$(STAGE) OUT=$(B)/reports/hold_slacks_$(STAGE).tsv \
	  $(if $(filter 9_final,$(STAGE)),HOLD_SPEF=$(B)/9_final.spef) \
	  $(OPENROAD) -log $(B)/logs/hold_slacks_$(STAGE).log flow/hold_slacks.tcl > /dev/null
hold-correlation: $(B)/7_1_grt.odb $(B)/9_final.odb | $(KIT_LIBS)
	$(MAKE) -s hold-slacks STAGE=7_1_grt
	$(MAKE) -s hold-slacks STAGE=9_final
	python3 scripts/hold_correlation.py $(B)/reports/hold_slacks_7_1_grt.tsv $(B)/reports/hold_slacks_9_final.tsv \
	  | tee $(B)/reports/hold_correlation.tsv

# Wire parasitics of global route's estimates against the routed design's extraction, by layer, cut
# layer and net class, and setup and data slew at SS from global route to the routed design:
# make wire-correlation (after make final)
WIRE_GRT = $(B)/reports/wire_7_1_grt
WIRE_FINAL = $(B)/reports/wire_9_final
wire-correlation: $(B)/7_1_grt.odb $(B)/9_final.odb $(B)/9_final.spef | $(KIT_LIBS)
	@mkdir -p $(B)/reports $(B)/logs
	FLOW_CORNERS=ss STAGE=7_1_grt PREFIX=$(WIRE_GRT) $(OPENROAD) flow/wire_correlation.tcl \
	  > $(B)/logs/wire_7_1_grt.log 2>&1 || { tail -n 3 $(B)/logs/wire_7_1_grt.log; exit 1; }
	FLOW_CORNERS=ss STAGE=9_final PREFIX=$(WIRE_FINAL) WIRE_SPEF=$(B)/9_final.spef $(OPENROAD) flow/wire_correlation.tcl \
	  > $(B)/logs/wire_9_final.log 2>&1 || { tail -n 3 $(B)/logs/wire_9_final.log; exit 1; }
	$(ODB_PYTHON) scripts/wire_lengths.py $(B)/9_final.odb $(WIRE_FINAL).wires.tsv \
	  > $(B)/logs/wire_lengths.log 2>&1 || { tail -n 3 $(B)/logs/wire_lengths.log; exit 1; }
	python3 scripts/wire_correlation.py $(WIRE_GRT) $(WIRE_FINAL) $(B)/9_final.spef \
	  $(B)/reports/wire_correlation.tsv $(B)/reports/timing_correlation.tsv

clean:
	rm -rf $(B)

FORCE:

include flow/views.mk
include flow/column.mk

# Feed points of the static drop analysis, committed: make power-sources
POWER_SOURCES ?= signoff/power_sources.toml
power-sources: $(B)/2_floorplan.odb scripts/power_sources.py
	$(ODB_PYTHON) scripts/power_sources.py $< $(POWER_SOURCES)

include flow/signoff.mk

include flow/eco_trial.mk

include flow/levels.mk
include flow/rev2.mk
include flow/u6.mk
include flow/reports.mk
