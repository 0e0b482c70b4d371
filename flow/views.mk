# Hand-off views of the final database: make views (make rev2-views and u6-views for the other
# levels, which pass their own RTL).

VIEWS = $(B)/views
VIEW_CORNERS = ss tt ff
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_FILES = $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc \
  $(VIEWS)/pin_order.tsv $(VIEWS)/$(TOP).lef $(VIEW_LIBS)
VIEW_SDC = constraints/views.sdc constraints/func.sdc constraints/common.sdc

# The LEF, the Liberty models and the pin order are committed under views/ as well, from the run
# named here; sign-off holds them to the ones just built ([[rebuilt]]), so the first line that each
# carries must name the same run.
VIEWS_RUN ?= 019

.PHONY: views check-views check-committed-views check-views-faults check-lef check-utilization check-utilization-faults pin-table check-pin-table
views: $(VIEW_FILES)

# copies
$(VIEWS)/$(TOP).gds: $(B)/9_final.gds
$(VIEWS)/$(TOP).v: $(B)/9_final.v
$(VIEWS)/$(TOP).spef: $(B)/9_final.spef
$(VIEWS)/$(TOP).sdc: $(B)/9_final.sdc
$(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).sdc:
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pin_order.tsv: floorplan/pin_order.tsv
	@mkdir -p $(@D)
	echo "# $(TOP) pin order, copied from floorplan/pin_order.tsv by make views for run $(VIEWS_RUN)" > $@
	cat $< >> $@

# The abstract is written next to its target and moved in only once the pin check passes.
$(VIEWS)/$(TOP).lef: $(B)/9_final.odb scripts/write_lef.py scripts/check_lef_pins.py
	@mkdir -p $(@D) $(B)/logs
	$(ODB_PYTHON) -log $(B)/logs/views_lef.log scripts/write_lef.py $< $@.body
	echo "# $(TOP) LEF abstract, written by scripts/write_lef.py (make views) from the final database of run $(VIEWS_RUN)" > $@.new
	cat $@.body >> $@.new
	python3 scripts/check_lef_pins.py $@.new --macro $(TOP) > $(B)/logs/views_lef_pins.log || (cat $(B)/logs/views_lef_pins.log; exit 1)
	rm $@.body
	mv $@.new $@

# One session a corner: with several corners loaded, the fast model would take the slow
# clock-to-output and lose its hold.
$(VIEWS)/$(TOP)_%.lib: $(B)/9_final.odb $(B)/9_final.spef flow/views_model.tcl flow/common.tcl $(VIEW_SDC) | $(KIT_LIBS)
	@mkdir -p $(@D) $(B)/logs
	FLOW_CORNERS=$* VIEWS_CORNER=$* VIEWS_SDC=constraints/views.sdc VIEWS_ODB=$< VIEWS_SPEF=$(B)/9_final.spef VIEWS_LIB=$@.body \
	  $(OPENROAD) -log $(B)/logs/views_model_$*.log flow/views_model.tcl
	echo "/* $(TOP) Liberty model at $*, written by flow/views_model.tcl (make views) from the final database of run $(VIEWS_RUN) */" > $@.new
	cat $@.body >> $@.new
	rm $@.body
	mv $@.new $@

# boundary arcs of the block itself, by corner
$(B)/reports/views_arcs_%.tsv: $(B)/9_final.odb $(B)/9_final.spef flow/views_arcs.tcl flow/common.tcl $(VIEW_SDC) | $(KIT_LIBS)
	@mkdir -p $(@D) $(B)/logs
	FLOW_CORNERS=$* VIEWS_ODB=$< VIEWS_SPEF=$(B)/9_final.spef VIEWS_ARCS=$@ \
	  $(OPENROAD) -log $(B)/logs/views_arcs_$*.log flow/views_arcs.tcl

VIEW_ARCS = $(foreach corner,$(VIEW_CORNERS),$(B)/reports/views_arcs_$(corner).tsv)
VIEW_PAIRS = $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/$(TOP)_$(corner).lib,$(B)/reports/views_arcs_$(corner).tsv)

check-views: $(VIEW_LIBS) $(VIEW_ARCS)
	python3 scripts/check_views.py $(VIEW_PAIRS) --cell $(TOP)

# The committed models against the block's own arcs, as for the built ones. Another level is held
# to its own: make rev2-check-committed-views COMMITTED_VIEWS=views/rev2
COMMITTED_VIEWS ?= views
COMMITTED_PAIRS = $(foreach corner,$(VIEW_CORNERS),$(corner)=$(COMMITTED_VIEWS)/$(TOP)_$(corner).lib,$(B)/reports/views_arcs_$(corner).tsv)
check-committed-views: $(VIEW_ARCS)
	python3 scripts/check_views.py $(COMMITTED_PAIRS) --cell $(TOP)

# Two fast models made the wrong way: in a session with the slow corner loaded too, and from
# the functional constraints with their port drivers.
$(B)/reports/views_fault_two_corners.lib: $(B)/9_final.odb $(B)/9_final.spef flow/views_model.tcl flow/common.tcl $(VIEW_SDC) | $(KIT_LIBS)
	FLOW_CORNERS="ss ff" VIEWS_CORNER=ff VIEWS_SDC=constraints/views.sdc VIEWS_ODB=$(B)/9_final.odb VIEWS_SPEF=$(B)/9_final.spef \
	  VIEWS_LIB=$@ $(OPENROAD) -log $(B)/logs/views_fault_two_corners.log flow/views_model.tcl
$(B)/reports/views_fault_port_drivers.lib: $(B)/9_final.odb $(B)/9_final.spef flow/views_model.tcl flow/common.tcl $(VIEW_SDC) | $(KIT_LIBS)
	FLOW_CORNERS=ff VIEWS_CORNER=ff VIEWS_SDC=constraints/func.sdc VIEWS_ODB=$(B)/9_final.odb VIEWS_SPEF=$(B)/9_final.spef \
	  VIEWS_LIB=$@ $(OPENROAD) -log $(B)/logs/views_fault_port_drivers.log flow/views_model.tcl

# Each planted fault must fail the Liberty check.
VIEW_FAULTS = setup hold clock_to_output
VIEW_BAD_MODELS = two_corners port_drivers
check-views-faults: $(VIEW_LIBS) $(VIEW_ARCS) $(foreach model,$(VIEW_BAD_MODELS),$(B)/reports/views_fault_$(model).lib)
	@mkdir -p $(B)/logs
	@for fault in $(VIEW_FAULTS); do \
	  if python3 scripts/check_views.py $(VIEW_PAIRS) --cell $(TOP) --damage $$fault > $(B)/logs/views_fault_$$fault.log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; else echo "fault $$fault: caught"; fi; \
	done
	@for model in $(VIEW_BAD_MODELS); do \
	  if python3 scripts/check_views.py ff=$(B)/reports/views_fault_$$model.lib,$(B)/reports/views_arcs_ff.tsv --cell $(TOP) \
	      > $(B)/logs/views_fault_$$model.txt 2>&1; \
	  then echo "fault $$model: not caught"; exit 1; else echo "fault $$model: caught"; fi; \
	done
	@if python3 scripts/check_views.py ss=tests/cases/views/cut_short.lib,$(B)/reports/views_arcs_ss.tsv \
	    > $(B)/logs/views_fault_cut_short.log 2>&1; \
	  then echo "fault cut_short: not caught"; exit 1; else echo "fault cut_short: caught"; fi

# The pin check on the abstract, then each of its planted faults must fail on it.
LEF_FAULTS = twin east notch_pin notch_obstruction missing
check-lef: $(VIEWS)/$(TOP).lef
	python3 scripts/check_lef_pins.py $< --macro $(TOP)
	VIEWS_LEF=$< $(OPENROAD) flow/views_lef_read.tcl
	@mkdir -p $(B)/logs
	@for fault in $(LEF_FAULTS); do \
	  if python3 scripts/check_lef_pins.py $< --macro $(TOP) --damage $$fault > $(B)/logs/lef_fault_$$fault.log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; else echo "fault $$fault: caught"; fi; \
	done

# Placed area over the L, held to the planned 53%. The check reads the database as it is and
# builds nothing: make check-utilization UTILIZATION_ODB=build/flow/6_cts.odb
UTILIZATION_ODB ?= $(B)/9_final.odb
check-utilization:
	$(ODB_PYTHON) scripts/check_utilization.py $(UTILIZATION_ODB)

check-utilization-faults:
	@mkdir -p $(B)/logs
	@for fault in cells_removed notch_grown; do \
	  if $(ODB_PYTHON) scripts/check_utilization.py $(UTILIZATION_ODB) --damage $$fault > $(B)/logs/utilization_fault_$$fault.log 2>&1; \
	  then echo "fault $$fault: not caught"; exit 1; else echo "fault $$fault: caught"; fi; \
	done

# pin table of the integration notes, generated from the pin order
pin-table:
	python3 scripts/pin_table.py floorplan/pin_order.tsv doc/integration.rst

check-pin-table:
	python3 scripts/pin_table.py floorplan/pin_order.tsv doc/integration.rst --check
