# Levels made from release 1.2's sources with patches, each with a tree and a full flow of its own

# What the bench, the model and synthesis read, and the other files that design.json names
RELEASE_NAMED := $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(design["spec"], design["model"], design["flow"]["config"], *design["flow"]["sdc"])')
RELEASE_SOURCES := $(sort $(shell find rtl tb model models tests design.json $(RELEASE_NAMED) \
  -name __pycache__ -prune -o -name .pytest_cache -prune -o -type f -print))

# design.json of a patched tree, with every path it names moved under the tree, so that sign-off
# reads the patched sources from the project's root. The flow reads its settings and constraints
# from the project's root too, so a patch that changes the tree's copy of one of them would be
# lost, and stops the tree instead.
define LEVEL_DESIGN_JSON
import filecmp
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
    if os.path.isfile(f"{tree}/{name}") and not filecmp.cmp(name, f"{tree}/{name}", shallow=False):
        sys.exit(f"the patches change {name}, which the flow reads from the project's root")
design = {key: value if key == "flow" else moved(key, value) for key, value in design.items()}
json.dump(design, sys.stdout, indent=2)
print()
endef
export LEVEL_DESIGN_JSON

# Each patch must apply exactly: an offset or fuzz means that it was made against another tree.
# $(call level_patch,PATCH,PREFIX,FOLDER,TREE)
define level_patch
	patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(4) -i $(abspath $(1)) \
	  > $(3)/logs/patch.log 2>&1 && ! grep -q "offset\|fuzz" $(3)/logs/patch.log \
	  || { cat $(3)/logs/patch.log; echo "$(2)-tree: $(1) does not apply cleanly"; exit 1; }
	@cat $(3)/logs/patch.log

endef

# $(call level_vectors,PREFIX,FOLDER,TREE)
define level_vectors
	cd $(3) && python3 model/make_vectors.py > $(abspath $(2))/logs/vectors.log 2>&1 \
	  || { cat $(abspath $(2))/logs/vectors.log; echo "$(1)-tree: the model could not write the vectors"; exit 1; }

endef

# A level's flow in its own folder, with its settings, its sign-off configuration and the tree's RTL
level_make = $(MAKE) B=$($(1)_FLOW) FLOW_CONFIG=$($(1)_CONFIG) SIGNOFF_CONFIG=signoff/$($(1)_LEVEL).toml \
  RTL_FILES="$$(LC_ALL=C ls $($(1)_TREE)/rtl/*.sv | tr '\n' ' ')"

# Views are named for the run that makes them: VIEWS_RUN given to make, else the run that the
# committed pin order names.
level_views_run = $(if $(filter command line,$(origin VIEWS_RUN)),$(VIEWS_RUN),$(shell \
  sed -n '1s/.* run \([0-9][0-9]*\)$$/\1/p' $(1)/pin_order.tsv 2>/dev/null))

# Rules of one level: $(eval $(call level_rules,PREFIX,NAME)) gives make PREFIX-tree, PREFIX-STAGE for
# any flow target, PREFIX-views, PREFIX-signoff, PREFIX-signoff-run and PREFIX-project-checks. They
# read NAME (the level's folder), NAME_TREE, NAME_FLOW, NAME_CONFIG, NAME_PATCHES (in the order
# applied), NAME_VECTORS (set when the tree's model writes the vectors again), NAME_LEVEL,
# NAME_COMMITTED_VIEWS, NAME_VIEWS_RUN, NAME_MAKEFILES and NAME_SIGNOFF_NEEDS (what sign-off reads
# from outside the level's folder). No flow target may be declared phony, because make never looks
# for a pattern rule for a phony target.
define level_rules
.PHONY: $(1)-tree $(1)-views $(1)-signoff $(1)-signoff-run $(1)-project-checks

$(2)_SIGNOFF_LOG = $($(2)_FLOW)/logs/signoff_run.log
$(2)_CHECKS_LOG = $($(2)_FLOW)/logs/project_checks.log

$(1)-tree: $($(2))/design.json

$($(2))/keys/tree: $(RELEASE_SOURCES) $($(2)_PATCHES) flow/levels.mk $($(2)_MAKEFILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

# The bench opens its vectors by a path from the project's root, so the copy is pointed at the
# tree's vectors.
$($(2))/design.json: $($(2))/keys/tree
	rm -rf $($(2)_TREE) $$@
	mkdir -p $($(2)_TREE) $($(2))/logs
	@echo "copying $$(words $$(RELEASE_SOURCES)) files to $($(2)_TREE)"
	@cp --parents $$(RELEASE_SOURCES) $($(2)_TREE)
	$$(foreach patch,$($(2)_PATCHES),$$(call level_patch,$$(patch),$(1),$($(2)),$($(2)_TREE)))
	$$(if $($(2)_VECTORS),$$(call level_vectors,$(1),$($(2)),$($(2)_TREE)))
	sed -i 's#"tests/cases/vectors/#"$($(2)_TREE)/tests/cases/vectors/#g' $($(2)_TREE)/tb/*.sv*
	@! grep -n '"tests/cases/vectors/' $($(2)_TREE)/tb/*.sv* \
	  && grep -q '"$($(2)_TREE)/tests/cases/vectors/' $($(2)_TREE)/tb/*.sv* \
	  || { echo "$(1)-tree: the patched bench no longer opens tests/cases/vectors by that path"; exit 1; }
	python3 -c "$$$$LEVEL_DESIGN_JSON" $($(2)_TREE) > $$@.new
	mv $$@.new $$@

$(1)-%: $($(2))/design.json
	$$(call level_make,$(2)) $$*

$(1)-views: $($(2))/design.json
	@test -n "$$($(2)_VIEWS_RUN)" || { echo "$(1)-views: $(2)_VIEWS_RUN must name the run that the views of $($(2)_LEVEL) come from"; exit 1; }
	$$(call level_make,$(2)) gds views VIEWS_RUN=$$($(2)_VIEWS_RUN)

$(1)-signoff: $(1)-signoff-run $(1)-project-checks
	@$$(call signoff_verdicts,$$($(2)_SIGNOFF_LOG):$$($(2)_CHECKS_LOG))

$(1)-signoff-run: $(1)-views $($(2)_SIGNOFF_NEEDS)
	$$(call level_make,$(2)) macro-views
	@mkdir -p $($(2)_FLOW)/logs
	-signoff run signoff/$($(2)_LEVEL).toml -j $$(NUM_THREADS) $$(SIGNOFF_ARGS) 2>&1 | tee $$($(2)_SIGNOFF_LOG)

# Every stage is in the level's folder, so the clock faults go on its own clock tree stage.
$(1)-project-checks: $(1)-views
	@mkdir -p $($(2)_FLOW)/logs
	-NUM_THREADS=$$(NUM_THREADS) FLOW_CONFIG=$($(2)_CONFIG) CHECK_RTL=$($(2)_TREE)/rtl COMMITTED_VIEWS=$($(2)_COMMITTED_VIEWS) \
	  FINAL_ONLY=0 CHECK_LEVEL=$($(2)_LEVEL) scripts/project_checks.sh $($(2)_FLOW) 2>&1 | tee $$($(2)_CHECKS_LOG)
endef
