# rre_top, settings by stage

rre_top_SDC ?= $(SDC_DIR)/rre_top.sdc
rre_top_SDC_FILES = $(rre_top_SDC) $(wildcard $(SDC_DIR)/rre_top_common.sdc)
# The top is built to routing on the slice's early views and judged from
# its ECO stage on against the final ones (rre_slice.mk).
rre_top_MACRO_LEFS = $(LEF_DIR)/fakeregfile_64x64.lef $(ABSTRACT_EARLY_DIR)/rre_slice.lef
rre_top_MACRO_LIBS_SS = $(LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_EARLY_DIR)/rre_slice_SS.lib
rre_top_MACRO_LIBS_FF = $(LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_EARLY_DIR)/rre_slice_FF.lib
rre_top_MACRO_LIBS_TT = $(LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_EARLY_DIR)/rre_slice_TT.lib
rre_top_FINAL_VIEWS = $(LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_DIR)/rre_slice.lef \
  $(foreach corner,SS FF TT,$(ABSTRACT_DIR)/rre_slice_$(corner).lib $(ABSTRACT_DIR)/rre_slice_$(corner)_early.lib)

# Hold is timed against each view's early copy, whose clock-to-output
# follows the slice's earliest path to each output (flow/early_view.py).
rre_top_EARLY_LIBS = $(foreach corner,SS FF TT,$(ABSTRACT_EARLY_DIR)/rre_slice_$(corner)_early.lib)
early_views = EARLY_VIEWS="$(foreach corner,SS FF TT,$(1)/rre_slice_$(corner).lib=$(1)/rre_slice_$(corner)_early.lib)"
rre_top_FINAL_LIBS = $(foreach corner,SS FF TT,LIBS_$(corner)="$(LIBS_$(corner)) $(LIB_DIR)/fakeregfile_64x64.lib $(ABSTRACT_DIR)/rre_slice_$(corner).lib")

# synthesis, with the slice as a hardened block
# The slice's RTL is read but kept as a black box, and slang still wants its
# macro to be known.
rre_top_SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
rre_top.1_synth = SYNTH_PERIOD_PS=1250 SYNTH_BLACKBOXES="rre_slice"
rre_top.1_synth += SYNTH_DRIVER_CELL=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.9
rre_top.1_synth += SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L"
rre_top.1_synth += SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y"

# floorplan
# The strip is as wide as the die-area goal allows at 3:2 (doc/plan.rst,
# Floorplan): 46 um puts the top's cells near 55% of its free area.
rre_top.2_floorplan = DIE_ASPECT=1.5 STRIP_WIDTH=46 CHANNEL=12 CORE_MARGIN=2.16

rre_top.3_scan = SCAN_ENABLE=scan_en
rre_top.4_pins = PIN_LAYER_WEST=M4 PIN_LAYER_NORTH=M5 CHANNEL=12

# macros and strip bands, as fractions of the core height from the south:
# each placement lane beside its pins, the AHB slave and registers north
rre_top.5_macros = MACRO_HALO=2.16 CHANNEL=12 SRAM_TOP_GAP=0
rre_top.5_macros += STRIP_BANDS="u_place_out0:0:0.12 u_place_out1:0.12:0.24 u_place_out2:0.24:0.36 u_place_out3:0.36:0.48 u_ahb,u_regs:0.78:1"

# power grid
# M5 in the strip and channels, M6 and M7 over the die, for at most 2% of
# drop with every bump's pad on the M7 straps below it (doc/plan.rst, Power)
# M7 straps stay within the deck's 0.64 um maximum width, twice as many at
# half the width.
rre_top.6_pdn = M5_PITCH=2.7 M6_PITCH=2.7 M7_PITCH=2.7 M7_WIDTH=0.544 GRID_HALO=1.08
rre_top.6_pdn += TAP_PITCH=25 MACRO_HALO=2.16
# M5 over each slice is blocked but for windows round its pins
rre_top_PDN_INPUTS = $(ABSTRACT_EARLY_DIR)/rre_slice_cover.txt
rre_top.6_pdn += SLICE_COVER=$(ABSTRACT_EARLY_DIR)/rre_slice_cover.txt
# Routability-driven, so that the placer spreads the crossbar where the lane
# inputs enter the strip.
rre_top.7_gplace = PLACE_DENSITY=0.65 GPLACE_OPTIONS="-skip_initial_place -routability_driven"

# spares
# Same clusters and rule as the slice, over the placement output registers
# and both merges, which run the length of the strip beside the SRAM
# column. Here too the grid and the area rule land within a few clusters of
# each other, so the spares come to about 2%.
rre_top_SPARE_LOGIC := u_place_out* u_cpl_merge/* u_reissue_merge/*
rre_top_SPARE_CELLS := $(rre_slice_SPARE_CELLS)
rre_top_SPARE_SKIP := $(rre_slice_SPARE_SKIP)
rre_top.7_spares = SPARE_LOGIC="$(rre_top_SPARE_LOGIC)" SPARE_SKIP="$(rre_top_SPARE_SKIP)"
rre_top.7_spares += SPARE_CELLS="$(rre_top_SPARE_CELLS)"
rre_top.7_spares += SPARE_TIE="TIELOx1_ASAP7_75t_R L" SPARE_SHARE=2 SPARE_PITCH=12 SPARE_CLUSTER_ROWS=3
rre_top.7_spares += SPARE_CLOCK=clk SPARE_SCAN_ENABLE=scan_en MACRO_HALO=2.16

# stitching and legal placement
rre_top.8_stitch = SCAN_CHAINS="clk:16,17,18,19 fab_clk:20" SYNC_FIRST_STAGE="*stage1*" SCAN_ENDS_AT_PORTS=1
rre_top.9_place = SETUP_MARGIN=0.0 PORT_BUFFER=BUFx2_ASAP7_75t_L PLACE_DISPLACEMENT="2000 400"
rre_top.9_place += FANOUT_TREE_NETS=scan_en FANOUT_TREE_BUFFER=BUFx12f_ASAP7_75t_L FANOUT_TREE_PITCHES="8 40 200"

# clock tree: own root, trunk and H to the slices, a built tree in the strip
# Trunk buffers stand 75 um apart on M5 and only wires over 80 um get
# repeaters. At 40 um each, the strip's branch took 7 BUFx24 and 6 repeaters,
# 420 ps, before its own tree began.
# Setup keeps 40 ps in hand on every path, because the slice views time
# their inputs without OCV, which cost a path into slice 1 45 ps in flat
# timing.
rre_top_CORNERS := CORNERS="SS FF" CLOCK_LAYER=M5 SETUP_MARGIN=40 HOLD_MARGIN=10 $(call early_views,$(ABSTRACT_EARLY_DIR))
# Delay stages ahead of the H are added until the slices' flops meet the
# strip's mean at SS, within half a stage.
rre_top_CTS_INPUTS = $(foreach corner,SS FF TT,$(ABSTRACT_EARLY_DIR)/rre_slice_$(corner)_latency.txt)
rre_top.10_cts = $(rre_top_CORNERS) TRUNK_BUFFER=BUFx24_ASAP7_75t_L TRUNK_SPACING=75 H_DELAY_BUFFERS=0 PLACE_DISPLACEMENT="2000 400"
rre_top.10_cts += H_BALANCE_LIMIT=16 H_BALANCE_STEP=10 SLICE_LATENCY_SS=$(ABSTRACT_EARLY_DIR)/rre_slice_SS_latency.txt
rre_top.10_cts += CTS_BUFFERS=BUFx12f_ASAP7_75t_L CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_L
rre_top.10_cts += CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=40 CTS_LEAF_PULL=4 BALANCE_CORNER=SS CLOCK_WIRE_LENGTH=80

# routing on M2 to M7, over the slices on M6 and M7
rre_top.11_route = $(rre_top_CORNERS) CLOCK_TREE_BUILT=1 SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
rre_top.11_route += LAYER_ADJUSTMENTS="M2:0.1 M3:0.1 M4:0.1 M5:0.1 M6:0.1 M7:0.1" PLACE_DISPLACEMENT="2000 400"

# ECO against the slice's final views, with the grade's top script
# (flow/eco_top_1g.tcl on flow/eco_1g.tcl), which balances the slices' clocks
# against the top's registers, judges each swap round by the change it makes
# to hold, repairs with the routed database's guides loaded, routes a net
# again where the router stops with DRT-1231, and checks the routed die as a
# whole. Repair is on, so that hold into the top's registers from the
# slices' outputs is mended with delay cells and the scan inputs' long
# routes are buffered: with it off, A's rebuilt top missed flat timing by
# 22.9 ps of hold at FF from slice 3's placement FIFO into u_place_out3, a
# miss that the ECO saw on its own views (-25.4 ps) and could not mend by
# swaps (runs/repair.rst).
# Hold is repaired to 17 ps in place of 10: flat timing counts the ports
# from the mean over every register of the die, which after the balance can
# stand up to 6.5 ps ahead of the top's own at FF, and the ECO's hold read
# up to 4 ps above sign-off's (runs/grade_closure.rst).
rre_top.12_eco = $(patsubst HOLD_MARGIN=10,HOLD_MARGIN=17,$(rre_top.11_route))
rre_top.12_eco += ECO_REPAIR=1 ECO_VT_SWAP=1 ECO_VT_MARGIN=5 ECO_VT_HOLD=1 ECO_VT_HOLD_MARGIN=3 $(rre_top_FINAL_LIBS) $(call early_views,$(ABSTRACT_DIR))
rre_top.12_eco += ECO_HOLD_CELLS="$(foreach vt,L R,HB1xp67_ASAP7_75t_$(vt) HB2xp67_ASAP7_75t_$(vt))"
rre_top.12_eco += EARLY_LEF=$(ABSTRACT_EARLY_DIR)/rre_slice.lef FINAL_LEF=$(ABSTRACT_DIR)/rre_slice.lef
# A delay cell keeps 10 ps of setup where it is added, since the flow's
# figures read up to 3.5 ps above sign-off's on the routed top.
rre_top.12_eco += ECO_HOLD_SETUP_MARGIN=10
rre_top_ECO_SCRIPT := flow/eco_top_1g.tcl
rre_top_SLICE_LATENCY = $(foreach corner,SS FF,$(ABSTRACT_DIR)/rre_slice_$(corner)_latency.txt)
rre_top.12_eco += ECO_SLICE_LATENCY="$(foreach corner,SS FF,$(corner)=$(ABSTRACT_DIR)/rre_slice_$(corner)_latency.txt)"
rre_top_FINAL_VIEWS += flow/eco_1g.tcl flow/eco_check_1g.tcl $(rre_top_SLICE_LATENCY)

# fill and extraction
rre_top.12_final = $(rre_top_CORNERS) $(rre_top_FINAL_LIBS) CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)"
rre_top.12_final += $(call early_views,$(ABSTRACT_DIR))
rre_top_MACRO_GDS = $(BUILD)/rre_slice/12_final.gds
