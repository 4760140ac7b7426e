# rre_slice, settings by stage

rre_slice_SDC ?= $(SDC_DIR)/rre_slice.sdc
rre_slice_SDC_FILES = $(rre_slice_SDC) $(wildcard $(SDC_DIR)/rre_slice_common.sdc)
rre_slice_MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef
rre_slice_MACRO_LIBS_SS := $(LIB_DIR)/fakeregfile_128x64.lib
rre_slice_MACRO_LIBS_FF := $(LIB_DIR)/fakeregfile_128x64.lib
rre_slice_MACRO_LIBS_TT := $(LIB_DIR)/fakeregfile_128x64.lib

# synthesis
rre_slice_SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
rre_slice.1_synth = SYNTH_PERIOD_PS=1250 SYNTH_BLACKBOXES=""
rre_slice.1_synth += SYNTH_DRIVER_CELL=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.9
rre_slice.1_synth += SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L"
rre_slice.1_synth += SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y"

# floorplan: 52% of the core, height to width 3:4, so that the die is 3:2
rre_slice.2_floorplan = CORE_UTILIZATION=52 CORE_ASPECT=0.75 CORE_MARGIN=2.16
rre_slice.2_floorplan += TAP_PITCH=25

# scan flops
rre_slice.3_scan = SCAN_ENABLE=scan_en

# pins
rre_slice.4_pins = PIN_LAYER_WEST=M4 PIN_LAYER_NORTH=M5

# macros
rre_slice.5_macros = MACRO_HALO=2.16 BITMAP_GAP=24 CONTEXT_GAP=16

# power grid
rre_slice.6_pdn = STRAP_PITCH=5.4 TAP_PITCH=25 MACRO_HALO=2.16

# placement
rre_slice.7_gplace = PLACE_DENSITY=0.62 GPLACE_OPTIONS=""
rre_slice.8_stitch = SCAN_CHAINS="clk:0,1,2,3" SYNC_FIRST_STAGE="*stage1*"
rre_slice.9_place = SETUP_MARGIN=0.0

# views for the top
rre_slice_ABSTRACT_SOURCE := 9_place
ABSTRACT_CORNERS := SS FF TT
