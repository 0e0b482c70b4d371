# Revision 2: release 1.2's sources patched in build/rev2/tree, and their synthesis. make rev2-tree, rev2-synth

REV2 = build/rev2
REV2_TREE = $(REV2)/tree
REV2_PATCH ?= eco/rev2.patch

.PHONY: rev2-tree rev2-synth rev2-views rev2-early

# What the bench, the model and synthesis read, and the other files that design.json names
REV2_NAMED := $(shell python3 -c 'import json; design = json.load(open("design.json")); \
  print(design["spec"], design["model"], design["flow"]["config"], *design["flow"]["sdc"])')
REV2_SOURCES := $(sort $(shell find rtl tb model models tests design.json $(REV2_NAMED) \
  -name __pycache__ -prune -o -name .pytest_cache -prune -o -type f -print))

# design.json of the patched tree, with every path it names moved under the tree, so that sign-off
# reads the patched sources from the project's root. The flow's settings and constraints stay the
# project's own, since the ECO keeps release 1.2's, so the patch must leave them alone.
define REV2_DESIGN_JSON
import filecmp
import glob
import json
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
    if not filecmp.cmp(name, f"{tree}/{name}", shallow=False):
        sys.exit(f"the patch changes {name}, which the flow reads from the project's root")
design = {key: value if key == "flow" else moved(key, value) for key, value in design.items()}
json.dump(design, sys.stdout, indent=2)
print()
endef
export REV2_DESIGN_JSON

rev2-tree: $(REV2)/design.json

$(REV2)/keys/tree: $(REV2_SOURCES) $(REV2_PATCH) flow/rev2.mk FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# The patch must apply exactly: an offset or fuzz means that it was made against another tree.
# The bench opens its vectors by a path from the project's root, so the copy is pointed at the
# patched vectors in the tree.
$(REV2)/design.json: $(REV2)/keys/tree
	rm -rf $(REV2_TREE) $@
	mkdir -p $(REV2_TREE) $(REV2)/logs
	@echo "copying $(words $(REV2_SOURCES)) files to $(REV2_TREE)"
	@cp --parents $(REV2_SOURCES) $(REV2_TREE)
	patch -p1 --no-backup-if-mismatch --batch --forward --fuzz=0 -d $(REV2_TREE) -i $(abspath $(REV2_PATCH)) \
	  > $(REV2)/logs/patch.log 2>&1 && ! grep -q "offset\|fuzz" $(REV2)/logs/patch.log \
	  || { cat $(REV2)/logs/patch.log; echo "rev2-tree: $(REV2_PATCH) does not apply cleanly to release 1.2"; exit 1; }
	@cat $(REV2)/logs/patch.log

	sed -i 's#"tests/cases/vectors/#"$(REV2_TREE)/tests/cases/vectors/#g' $(REV2_TREE)/tb/*.sv*
	@! grep -n '"tests/cases/vectors/' $(REV2_TREE)/tb/*.sv* \
	  && grep -q '"$(REV2_TREE)/tests/cases/vectors/' $(REV2_TREE)/tb/*.sv* \
	  || { echo "rev2-tree: the patched bench no longer opens tests/cases/vectors by that path"; exit 1; }

	python3 -c "$$REV2_DESIGN_JSON" $(REV2_TREE) > $@.new
	mv $@.new $@

# Synthesis of the patched RTL by the flow's own script. Nothing past synthesis runs in
# build/rev2/flow: the ECO writes the final database there from release 1.2's.
rev2-synth: $(REV2)/design.json
	$(MAKE) synth B=$(REV2)/flow RTL_FILES="$$(LC_ALL=C ls $(REV2_TREE)/rtl/*.sv | tr '\n' ' ')"

# Hand-off views of the ECO'd database. Make is told (-o) to take the final products as given,
# because their rules would run the flow again from stages that this folder lacks. Views older
# than the final database are removed first, since -o would keep them.
REV2_FINAL = $(foreach product,odb def v spef sdc gds,$(REV2)/flow/9_final.$(product))
REV2_VIEWS_RUN ?= 021
rev2-views:
	@test -n "$(REV2_VIEWS_RUN)" || { echo "rev2-views: REV2_VIEWS_RUN must name the run that revision 2's views come from"; exit 1; }
	@ls $(REV2_FINAL) > /dev/null
	if [ -d $(REV2)/flow/views ]; then find $(REV2)/flow/views -maxdepth 1 -type f ! -newer $(REV2)/flow/9_final.odb -delete; fi
	$(MAKE) views B=$(REV2)/flow VIEWS_RUN=$(REV2_VIEWS_RUN) $(addprefix -o ,$(REV2_FINAL))

rev2-early: rev2-synth $(MACRO_VIEWS)
	signoff run signoff/sounding_correlator_rev2.toml --early $(REV2)/flow/1_synth.v
