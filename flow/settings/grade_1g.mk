# The 1 GHz grade: settings that differ from A's, by stage

# synthesis at 1.0 ns
rre_slice.1_synth := $(patsubst SYNTH_PERIOD_PS=%,SYNTH_PERIOD_PS=1000,$(rre_slice.1_synth))
rre_top.1_synth := $(patsubst SYNTH_PERIOD_PS=%,SYNTH_PERIOD_PS=1000,$(rre_top.1_synth))

# floorplan: the slice's core from the grade's synthesis at 52%
rre_slice.2_floorplan := CORE_UTILIZATION=52 CORE_ASPECT=0.75 CORE_MARGIN=2.16 TAP_PITCH=25
# Core as frozen with the grade's RTL: 52.0% of its synthesis with 2% of
# spares counted as cells (the plan, Speed grade at 1 GHz, Floorplan)
rre_slice.2_floorplan += CORE_SIZE="96.120 72.090"
