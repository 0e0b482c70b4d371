# Flow settings for the derivative sounding_correlator_u6: the block's (flow/config.mk), with its
# own top and outline. make u6-<stage> passes this file as FLOW_CONFIG.

include flow/config.mk

export TOP := sounding_correlator_u6

# The outline sits in a file of its own, read by the floorplan stage and not by synthesis, so that
# setting it from the trial synthesis does not synthesize again.
OUTLINE_FILES := flow/u6/outline.mk
include $(OUTLINE_FILES)

# feed points of the static drop analysis (make u6-power-sources)
POWER_SOURCES := signoff/power_sources_u6.toml
