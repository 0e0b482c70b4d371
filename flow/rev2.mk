# Revision 2: release 1.2's sources with eco/rev2.patch in build/rev2/tree, laid out in build/rev2/flow
# by the block's own flow settings, outline, pins and constraints. make rev2-tree, then make
# rev2-STAGE for any flow target (rev2-synth, rev2-floorplan, ... rev2-gds, rev2-views, rev2-picture,
# rev2-macro-views, rev2-memory-report). REV2=<folder> moves the tree and flow for a trial; the
# sign-off configuration reads build/rev2 alone.

REV2 = build/rev2
REV2_TREE = $(REV2)/tree
REV2_FLOW = $(REV2)/flow
REV2_CONFIG = flow/config.mk
REV2_PATCH ?= eco/rev2.patch
REV2_PATCHES = $(REV2_PATCH)
REV2_VECTORS =
REV2_LEVEL = sounding_correlator_rev2
REV2_COMMITTED_VIEWS = views/rev2
REV2_VIEWS_RUN ?= $(call level_views_run,$(REV2_COMMITTED_VIEWS))
REV2_MAKEFILES = flow/rev2.mk

# Sign-off reads the SRAM views of release 1.2's folder.
REV2_SIGNOFF_NEEDS = $(MACRO_VIEWS)

$(eval $(call level_rules,rev2,REV2))

# Early sign-off on the synthesized netlist, as CI runs it
.PHONY: rev2-early
rev2-early: rev2-synth $(MACRO_VIEWS)
	signoff run signoff/$(REV2_LEVEL).toml --early $(REV2_FLOW)/1_synth.v
