# The derivative sounding_correlator_u6: release 1.2's sources, then eco/rev2.patch as it stands,
# then the derivative's own changes (derivative/u6/*.patch, in order), in build/u6/tree; its flow
# in build/u6/flow with flow/u6/config.mk. make u6-tree, then make u6-STAGE for any flow target
# (u6-synth, u6-floorplan, u6-gplace, ... u6-gds, u6-picture, u6-macro-views, u6-early on the placed
# database, u6-ci-flow, u6-memory-report). U6=<folder> moves the tree and flow for a trial; the
# sign-off configuration reads build/u6 alone.

U6 ?= build/u6
U6_TREE = $(U6)/tree
U6_FLOW = $(U6)/flow
U6_CONFIG = flow/u6/config.mk
U6_PATCHES := $(sort $(wildcard derivative/u6/*.patch))

.PHONY: u6-tree

u6-tree: $(U6)/design.json

$(U6)/keys/tree: $(REV2_SOURCES) $(REV2_PATCH) $(U6_PATCHES) flow/rev2.mk flow/u6.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# Each patch must apply exactly: an offset or fuzz means that it was made against another tree.
define u6_apply
	patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(U6_TREE) -i $(abspath $(1)) \
	  > $(U6)/logs/patch.log 2>&1 && ! grep -q "offset\|fuzz" $(U6)/logs/patch.log \
	  || { cat $(U6)/logs/patch.log; echo "u6-tree: $(1) does not apply cleanly"; exit 1; }
	@cat $(U6)/logs/patch.log

endef

# design.json of the derivative's tree, with every path it names moved under the tree. The flow's
# settings and constraints are the project's own files (flow/u6/config.mk names the derivative's).
define U6_DESIGN_JSON
import glob
import json
import os
import sys

tree = sys.argv[1]
path_keys = {"files", "inc", "data", "spec", "model", "config", "sdc", "verilog"}


def moved(key, value):
    if isinstance(value, dict):
        return {name: moved(name, entry) for name, entry in value.items()}
    if isinstance(value, list):
        return [moved(key, entry) for entry in value]
    if key in path_keys and isinstance(value, str):
        if not glob.glob(f"{tree}/{value}"):
            sys.exit(f"design.json names {value}, which is missing from {tree}")
        return f"{tree}/{value}"
    return value


with open(f"{tree}/design.json") as source:
    design = json.load(source)
flow = design["flow"]
for name in [flow["config"], *flow["sdc"]]:
    if not os.path.isfile(name):
        sys.exit(f"design.json of the tree names {name}, which is missing from the project")
design = {key: value if key == "flow" else moved(key, value) for key, value in design.items()}
json.dump(design, sys.stdout, indent=2)
print()
endef
export U6_DESIGN_JSON

# The vectors are made again by the tree's model, which the derivative's change sets to six units.
$(U6)/design.json: $(U6)/keys/tree
	rm -rf $(U6_TREE) $@
	mkdir -p $(U6_TREE) $(U6)/logs
	@echo "copying $(words $(REV2_SOURCES)) files to $(U6_TREE)"
	@cp --parents $(REV2_SOURCES) $(U6_TREE)
	$(call u6_apply,$(REV2_PATCH))
	$(foreach patch,$(U6_PATCHES),$(call u6_apply,$(patch)))
	cd $(U6_TREE) && python3 model/make_vectors.py > $(abspath $(U6))/logs/vectors.log 2>&1 \
	  || { cat $(abspath $(U6))/logs/vectors.log; echo "u6-tree: the model could not write the vectors"; exit 1; }
	sed -i 's#"tests/cases/vectors/#"$(U6_TREE)/tests/cases/vectors/#g' $(U6_TREE)/tb/*.sv*
	@! grep -n '"tests/cases/vectors/' $(U6_TREE)/tb/*.sv* \
	  && grep -q '"$(U6_TREE)/tests/cases/vectors/' $(U6_TREE)/tb/*.sv* \
	  || { echo "u6-tree: the patched bench no longer opens tests/cases/vectors by that path"; exit 1; }
	python3 -c "$$U6_DESIGN_JSON" $(U6_TREE) > $@.new
	mv $@.new $@

# Any flow target of the derivative: make u6-synth, u6-floorplan, ..., u6-gds
u6_make = $(MAKE) B=$(U6_FLOW) FLOW_CONFIG=$(U6_CONFIG) RTL_FILES="$$(LC_ALL=C ls $(U6_TREE)/rtl/*.sv | tr '\n' ' ')"
u6-%: $(U6)/design.json
	$(u6_make) $*

# Views, named for the run that makes them: U6_VIEWS_RUN, or VIEWS_RUN given to make, else the run
# that the committed views under views/u6 name.
U6_VIEWS_RUN ?= $(if $(filter command line,$(origin VIEWS_RUN)),$(VIEWS_RUN),$(shell \
  sed -n '1s/.* run \([0-9][0-9]*\)$$/\1/p' views/u6/pin_order.tsv 2>/dev/null))

.PHONY: u6-views u6-signoff u6-signoff-run u6-project-checks
u6-views: $(U6)/design.json
	@test -n "$(U6_VIEWS_RUN)" || { echo "u6-views: U6_VIEWS_RUN must name the run that the derivative's views come from"; exit 1; }
	$(u6_make) gds views VIEWS_RUN=$(U6_VIEWS_RUN)

u6-signoff: u6-signoff-run u6-project-checks
	@$(call signoff_verdicts,$(U6_SIGNOFF_LOG):$(U6_CHECKS_LOG))

u6-signoff-run: u6-views
	$(u6_make) macro-views
	@mkdir -p $(U6_FLOW)/logs
	-signoff run signoff/sounding_correlator_u6.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(U6_SIGNOFF_LOG)

# Every stage is in the derivative's folder, so the clock faults go on its clock tree stage.
u6-project-checks: u6-views
	@mkdir -p $(U6_FLOW)/logs
	-NUM_THREADS=$(NUM_THREADS) FLOW_CONFIG=$(U6_CONFIG) CHECK_RTL=$(U6_TREE)/rtl COMMITTED_VIEWS=views/u6 FINAL_ONLY=0 \
	  CHECK_LEVEL=sounding_correlator_u6 scripts/project_checks.sh $(U6_FLOW) 2>&1 | tee $(U6_CHECKS_LOG)
