# Setup paths by class at SS for a stage: make path-classes STAGE=5_place (global route's
# estimate at 7_1_grt, the final SPEF at 9_final)
.PHONY: path-classes
path-classes: $(B)/$(STAGE).odb | $(KIT_LIBS)
	@mkdir -p $(B)/reports $(B)/logs
	FLOW_CORNERS=ss PATHS_ODB=$(B)/$(STAGE).odb PATHS_OUT=$(B)/reports/paths_$(STAGE).tsv \
	  $(if $(filter 7_1_grt,$(STAGE)),PATHS_PARASITICS=global_routing) $(if $(filter 9_final,$(STAGE)),PATHS_SPEF=$(B)/9_final.spef) \
	  $(OPENROAD) -log $(B)/logs/paths_$(STAGE).log flow/path_classes.tcl > /dev/null
	python3 scripts/path_classes.py $(B)/reports/paths_$(STAGE).tsv | tee $(B)/reports/path_classes_$(STAGE).txt
