# The C stepping's slice, built on every layer from C's RTL: settings that
# differ from A's, by stage. Floorplan, pins, macros and grid stay A's, so
# the slice keeps A's outline, pins and LEF and drops into A's top.

# clock tree: gated nets built again from sink clusters, as in the grade.
# With A's tree and ECO, C's slice missed the clock slew limit at TT and
# hold at a scan input at FF (runs/repair.rst, Third pass).
rre_slice_CTS_SCRIPT := flow/rre_slice_cts_c.tcl
rre_slice_CTS_INPUTS += flow/rre_slice_cts_1g.tcl
rre_slice.10_cts += MACRO_HALO=2.16 GATED_CLUSTER_SIZE=16 GATED_CLUSTER_SPAN=24 GATED_GROUP_SIZE=6 GATED_GROUP_SPAN=30
rre_slice.10_cts += LEAF_REACH=12
# each SRAM clock buffer within 2 um of a strap that reaches its row's rails
rre_slice.10_cts += SRAM_RAIL_REACH=2

# ECO on the routed slice: the grade's script, which repairs hold at the
# scan inputs on extracted parasitics and pulls the latest port registers'
# clock towards their mean (figures in ps)
rre_slice_ECO_SCRIPT := flow/eco_slice_1g.tcl
rre_slice_FINAL_VIEWS += flow/eco_1g.tcl flow/eco_check_1g.tcl
rre_slice.12_eco := $(filter-out ECO_LEAF_SPAN=%,$(rre_slice.12_eco)) ECO_PORT_SPREAD=40 ECO_PORT_HOLD_LOSS=5
