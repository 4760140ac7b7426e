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

# spares
# One cell of each type to a cluster, on a grid of at most 12 um over the
# merge, retire, range and placement FIFO control. The grid sets the count,
# and when 2% of the cell area asks for more, the extra clusters go to the
# centres of the squares with the most logic. In the slice the two nearly
# agree, so the spares come to about 2% whichever sets the count. The FIFO
# control is named by its registers and entry clock gates, because its
# gates carry no names.
rre_slice_SPARE_LOGIC := u_merge/* u_retire/* u_range/* u_place/write_index* u_place/read_index* \
  u_place/level* u_place/pending_q* u_place/stall* u_place/g_entry*
rre_slice_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
rre_slice.7_spares = SPARE_LOGIC="$(rre_slice_SPARE_LOGIC)" SPARE_CELLS="$(rre_slice_SPARE_CELLS)"
rre_slice.7_spares += SPARE_TIE="TIELOx1_ASAP7_75t_R L" SPARE_SHARE=2 SPARE_PITCH=12 SPARE_CLUSTER_ROWS=3
rre_slice.7_spares += SPARE_CLOCK=clk SPARE_SCAN_ENABLE=scan_en MACRO_HALO=2.16

# stitching and legal placement
rre_slice.8_stitch = SCAN_CHAINS="clk:0,1,2,3" SYNC_FIRST_STAGE="*stage1*"
rre_slice.9_place = SETUP_MARGIN=0.0

# views for the top
rre_slice_ABSTRACT_SOURCE := 9_place
ABSTRACT_CORNERS := SS FF TT
