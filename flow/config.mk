# Flow settings for sounding_correlator, by stage

export TOP := sounding_correlator
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# kit views
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS := $(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeregfile_64x64.lib
export GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Liberty by corner and flavour; the compressed files are unpacked under $(B)/kit
cell_libs = $(addprefix $(B)/kit/asap7sc7p5t_,AO_$(1)_$(2)_nldm_211120.lib INVBUF_$(1)_$(2)_nldm_220122.lib \
  OA_$(1)_$(2)_nldm_211120.lib SIMPLE_$(1)_$(2)_nldm_211120.lib SEQ_$(1)_$(2)_nldm_220123.lib)
export SS_LIBS := $(call cell_libs,LVT,SS) $(call cell_libs,SLVT,SS)
export FF_LIBS := $(call cell_libs,LVT,FF) $(call cell_libs,SLVT,FF)
export TT_LIBS := $(call cell_libs,LVT,TT) $(call cell_libs,SLVT,TT)

# The port driver of the constraints is an RVT buffer; only its views are read, and no RVT cell is used.
export SS_DRIVER_LIB := $(B)/kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
export FF_DRIVER_LIB := $(B)/kit/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib
export TT_DRIVER_LIB := $(B)/kit/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib

# synthesis
export SYNTH_LIBS := $(call cell_libs,LVT,SS)
export SEQ_LIB := $(B)/kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export CORE_PERIOD_PS := 941.0
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# floorplan: the outline frozen with the RTL, in um. The die is the L's bounding box; the core
# is inset by 4 rows on every side; the notch runs from (NOTCH_X_UM, 0) to the south-east corner
# up to NOTCH_Y_UM, on the site and row grid. At the freeze these numbers gave the synthesized
# netlist and its macros 53% of the L, the specification's starting utilization; the floorplan
# stage reports that figure again for each synthesis (reports/outline.txt) and no longer derives
# the outline from it.
export UTILIZATION := 0.53
export DIE_WIDTH_UM := 163.728
export DIE_HEIGHT_UM := 268.920
export CORE_INSET_UM := 1.08
export NOTCH_X_UM := 98.226
export NOTCH_Y_UM := 94.230
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L

# placement and repair
export PLACE_DENSITY := 0.55
export SLVT_LIMIT := 0.28
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# clock tree
export CLOCK_GATE_CELL := ICGx4_ASAP7_75t_L

# fill and stream-out
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
