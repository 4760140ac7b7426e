# The 1 GHz grade: settings that differ from A's, by stage

# synthesis at 1.0 ns
rre_slice.1_synth := $(patsubst SYNTH_PERIOD_PS=%,SYNTH_PERIOD_PS=1000,$(rre_slice.1_synth))
rre_top.1_synth := $(patsubst SYNTH_PERIOD_PS=%,SYNTH_PERIOD_PS=1000,$(rre_top.1_synth))

# floorplan: the slice's core from the grade's synthesis at 52%
rre_slice.2_floorplan := CORE_UTILIZATION=52 CORE_ASPECT=0.75 CORE_MARGIN=2.16 TAP_PITCH=25
# Core as frozen with the grade's RTL: 52.0% of its synthesis with 2% of
# spares counted as cells (the plan, Speed grade at 1 GHz, Floorplan)
rre_slice.2_floorplan += CORE_SIZE="96.120 72.090"

# ECO on the routed slice: the grade's own script, whose swap rounds are
# judged by the change each makes to hold, and whose repair loads the
# routed database's guides first (without them repair stopped with
# RSZ-0074, runs/grade_closure.rst)
# and checks the routed die as a whole (flow/eco_check_1g.tcl). Ahead of
# it the latest port registers' clock is pulled towards their mean
# (flow/eco_slice_1g.tcl, figures in ps).
rre_slice_ECO_SCRIPT := flow/eco_slice_1g.tcl
rre_slice_FINAL_VIEWS += flow/eco_1g.tcl flow/eco_check_1g.tcl
rre_slice.12_eco := $(filter-out ECO_LEAF_SPAN=%,$(rre_slice.12_eco)) ECO_PORT_SPREAD=40 ECO_PORT_HOLD_LOSS=5

# clock tree: gated nets built again from sink clusters (own script)
rre_slice_CTS_SCRIPT := flow/rre_slice_cts_1g.tcl
rre_slice.10_cts += MACRO_HALO=2.16 GATED_CLUSTER_SIZE=16 GATED_CLUSTER_SPAN=24 GATED_GROUP_SIZE=6 GATED_GROUP_SPAN=30
rre_slice.10_cts += LEAF_REACH=12

# power grid: M6 and M7 straps every 2.16 um in place of 2.7, for the
# grade's power on A's bumps (doc/plan.rst, Speed grade at 1 GHz, Power)
rre_top.6_pdn := $(patsubst M6_PITCH=%,M6_PITCH=2.16,$(patsubst M7_PITCH=%,M7_PITCH=2.16,$(rre_top.6_pdn)))

# ECO on the routed top: A's settings and script (flow/settings/rre_top.mk).
# A's neighbour halo and padding went with A's old script: neither kept
# DRT-1231 away at the 800 MHz top, and without them the grade's first top
# routed its hold cells in 145 nets in place of 3,246.
# The scan inputs that enter a slice are timed at 550 ps in place of the
# SDC's 500, since flat timing read them up to 64 ps worse than the slice
# views (flat-1g-17f4201), and the repair's 40 ps margin covers the rest.
rre_top.12_eco += ECO_SCAN_IN_DELAY="550 scan_in[15:0]"
