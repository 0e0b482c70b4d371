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
U6_PATCHES := $(REV2_PATCH) $(sort $(wildcard derivative/u6/*.patch))
U6_LEVEL = sounding_correlator_u6
U6_COMMITTED_VIEWS = views/u6
U6_VIEWS_RUN ?= $(call level_views_run,$(U6_COMMITTED_VIEWS))
U6_MAKEFILES = flow/rev2.mk flow/u6.mk
U6_SIGNOFF_NEEDS =

# The vectors are made again by the tree's model, which the derivative's change sets to six units.
U6_VECTORS = yes

$(eval $(call level_rules,u6,U6))
