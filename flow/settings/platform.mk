# ASAP7 views

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Standard cells by corner, LVT first
VT_LIST := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
LIBS_FF := $(call corner_libs,FF)
LIBS_TT := $(call corner_libs,TT)

# The kit's smallest sizes crowd the pins, so the xp and x1p variants stay out.
# DFFHQx4 has no scan twin, and scan and clock gate cells come only by script.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# Synthesis maps flops from the first threshold voltage
SYNTH_LIBS := $(LIBS_SS)
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Layout of the cells for the GDS. The fakeregfiles have none, so their
# cells stay empty.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# Thread counts
# The detailed router's result depends on its thread count, so each stage
# runs at the count its records were made at, whatever the command line
# says. The flow stages of A were made at 8 and the ECO routing at 6.
FLOW_THREADS := 8
ECO_THREADS := 6
