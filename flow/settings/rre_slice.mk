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
# Core as frozen with the RTL at 1a942de (52.0%). The settings registers
# added since take it to 52.2%.
rre_slice.2_floorplan += CORE_SIZE="92.826 69.660"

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
# centres of the squares with the most logic. Buffers from placement
# repair, named by the resizer, are not covered. In the slice the two nearly
# agree, so the spares come to about 2% whichever sets the count. The FIFO
# control is named by its registers and entry clock gates, because its
# gates carry no names.
rre_slice_SPARE_LOGIC := u_merge/* u_retire/* u_range/* u_place/write_index* u_place/read_index* \
  u_place/level* u_place/pending_q* u_place/stall* u_place/g_entry*
rre_slice_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
rre_slice_SPARE_SKIP := (place|wire|load_slew|rebuffer|split)[0-9]+
rre_slice.7_spares = SPARE_LOGIC="$(rre_slice_SPARE_LOGIC)" SPARE_SKIP="$(rre_slice_SPARE_SKIP)"
rre_slice.7_spares += SPARE_CELLS="$(rre_slice_SPARE_CELLS)"
rre_slice.7_spares += SPARE_TIE="TIELOx1_ASAP7_75t_R L" SPARE_SHARE=2 SPARE_PITCH=12 SPARE_CLUSTER_ROWS=3
rre_slice.7_spares += SPARE_CLOCK=clk SPARE_SCAN_ENABLE=scan_en MACRO_HALO=2.16

# stitching and legal placement
rre_slice.8_stitch = SCAN_CHAINS="clk:0,1,2,3" SYNC_FIRST_STAGE="*stage1*"
rre_slice.9_place = SETUP_MARGIN=0.0 PORT_BUFFER=BUFx2_ASAP7_75t_L
rre_slice.9_place += FANOUT_TREE_NETS=scan_en FANOUT_TREE_BUFFER=BUFx12f_ASAP7_75t_L FANOUT_TREE_PITCHES="8 40 200"

# clock tree: clustered sinks, wires on M5, repair at SS and FF
# Hold keeps 10 ps in hand for the 4 to 6 ps that a slice loses in flat
# timing at the top.
rre_slice_CORNERS := CORNERS="SS FF" CLOCK_LAYER=M5 SETUP_MARGIN=20 HOLD_MARGIN=10
rre_slice.10_cts = $(rre_slice_CORNERS) CTS_BUFFERS=BUFx12f_ASAP7_75t_L CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L
rre_slice.10_cts += CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=40

# routing on M2 to M5
rre_slice.11_route = $(rre_slice_CORNERS) CLOCK_TREE_BUILT=1 SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M3-M5
rre_slice.11_route += LAYER_ADJUSTMENTS="M2:0.1 M3:0.1 M4:0.1 M5:0.1"

# ECO on the routed slice, from extracted parasitics
rre_slice_FINAL_VIEWS = $(rre_slice_MACRO_LIBS_SS) $(rre_slice_MACRO_LIBS_FF)
rre_slice.12_eco = $(rre_slice.11_route)
# Setup is mended first by threshold-voltage swaps, which keep the routing,
# then whatever is left and hold by repair with delay cells, and the router
# draws the touched nets again.
rre_slice.12_eco += ECO_REPAIR=1 ECO_VT_SWAP=1 ECO_VT_MARGIN=5
rre_slice.12_eco += ECO_HOLD_CELLS="$(foreach vt,L R,HB1xp67_ASAP7_75t_$(vt) HB2xp67_ASAP7_75t_$(vt))"
# clock leaves over 33 um of the die are cut in two (flow/eco.tcl)
rre_slice.12_eco += ECO_LEAF_SPAN=33

# fill and extraction
rre_slice.12_final = $(rre_slice_CORNERS) CLOCK_TREE_BUILT=1
# fill of each threshold voltage, since the placer fills by implant layer
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
rre_slice.12_final += FILL_CELLS="$(FILL_CELLS)"

# Views for the top. The early ones come from the slice's clock tree, with
# parasitics estimated, and carry the top through routing; the final ones
# come from the routed and extracted slice, for the top's ECO and sign-off.
rre_slice_ABSTRACT_EARLY_SOURCE := 10_cts
rre_slice_ABSTRACT_EARLY_SETTINGS := CLOCK_LAYER=M5
rre_slice_ABSTRACT_SOURCE := 12_final
rre_slice_ABSTRACT_SETTINGS := ABSTRACT_SPEF=$(BUILD)/rre_slice/12_final.spef
ABSTRACT_CORNERS := SS FF TT
