# B stepping: patched RTL and the metal-only ECO on the routed A slice

ECO_PATCHES := eco/range_clip.patch eco/place_ready.patch
RTL_A_DIR ?= rtl
RTL_B_DIR = $(BUILD)/rtl_b
RTL_B_FILES = $(RTL_B_DIR)/rre_pkg.sv $(filter-out $(RTL_B_DIR)/rre_pkg.sv,$(addprefix $(RTL_B_DIR)/,$(notdir $(sort $(wildcard $(RTL_A_DIR)/*.sv)))))

.PHONY: rtl-b

# B's RTL, a patched copy of the frozen A RTL
$(RTL_B_DIR)/.patched: $(wildcard $(RTL_A_DIR)/*.sv) $(ECO_PATCHES)
	@echo "== rtl_b"
	@rm -rf $(RTL_B_DIR)
	@mkdir -p $(RTL_B_DIR)
	@cp $(RTL_A_DIR)/*.sv $(RTL_B_DIR)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p2 -d $(RTL_B_DIR) -i $(abspath $$patch_file) \
	    || { echo "$$patch_file does not apply to $(RTL_A_DIR)"; exit 1; }; \
	done
	@touch $@

rtl-b: $(RTL_B_DIR)/.patched

# B's slice, synthesised with A's script and settings
ECO_DIR = $(BUILD)/rre_slice_b

$(ECO_DIR)/1_synth.v: $(RTL_B_DIR)/.patched flow/synth.tcl $(rre_slice_SYNTH_MACRO_LIBS) flow/settings/platform.mk flow/settings/rre_slice.mk
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "== rre_slice_b 1_synth"
	@env $(call flow_env,rre_slice) LEVEL_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(rre_slice.1_synth) \
	  RTL_FILES="$(RTL_B_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DFF_LIB=$(SYNTH_DFF_LIB) \
	  MACRO_LIBS="$(rre_slice_SYNTH_MACRO_LIBS)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/1_synth.log; rm -f $@; exit 1; }

synth-slice-b: $(ECO_DIR)/1_synth.v
.PHONY: synth-slice-b

$(ECO_DIR)/1_synth.odb: $(ECO_DIR)/1_synth.v eco/netlist_db.tcl
	@echo "== rre_slice_b 1_synth.odb"
	@env $(call flow_env,rre_slice) LEVEL_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -no_splash eco/netlist_db.tcl > $(ECO_DIR)/logs/1_synth_odb.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/1_synth_odb.log; rm -f $@; exit 1; }

# Changed registers and their cones, on A's final slice. Each round that
# ends with 3 found a counterexample to its proof and hands it to the next.
ECO_BASE ?= $(BUILD)/rre_slice/12_final.odb
ECO_BASE_SPEF ?= $(basename $(ECO_BASE)).spef
ECO_ROUNDS ?= 20
eco_env = LIBS_SS="$(LIBS_SS)" SPARE_CELLS="$(rre_slice_SPARE_CELLS)" ECO_IGNORE_PORTS="scan_out*" YOSYS=$(YOSYS) \
  ECO_SLACK=$(ECO_DIR)/base_slack.txt

# Slack at A's register outputs: the patch reads those under 300 ps through
# a spare inverter beside the register.
$(ECO_DIR)/base_slack.txt: $(ECO_BASE) $(ECO_BASE_SPEF) eco/slack.tcl $(rre_slice_SDC_FILES) $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR)/logs
	@echo "== rre_slice_b base slack"
	@env $(call flow_env,rre_slice) LEVEL_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports CLOCK_TREE_BUILT=1 \
	  INPUT=$(ECO_BASE) ECO_BASE_SPEF=$(ECO_BASE_SPEF) OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -no_splash eco/slack.tcl > $(ECO_DIR)/logs/base_slack.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/base_slack.log; rm -f $@; exit 1; }

$(ECO_DIR)/eco_patch.json: $(ECO_DIR)/1_synth.odb $(ECO_BASE) $(ECO_DIR)/base_slack.txt eco/cones.py eco/netlist.py
	@echo "== rre_slice_b cones"
	@rm -f $@ $@.examples
	@for round in $$(seq $(ECO_ROUNDS)); do \
	  env $(eco_env) ECO_BASE=$(ECO_BASE) ECO_SYNTH_DB=$< ECO_PATCH=$@ \
	    $(OPENROAD) -python -exit -no_splash eco/cones.py > $(ECO_DIR)/logs/cones.log 2>&1; status=$$?; \
	  test $$status = 3 || break; \
	done; \
	if test $$status != 0; then tail -n 30 $(ECO_DIR)/logs/cones.log; rm -f $@; exit 1; fi
	@grep -v "ORD-0039\|is A's" $(ECO_DIR)/logs/cones.log | grep -v "^cones: reads" > $(ECO_DIR)/reports/cones.txt
	@tail -n 4 $(ECO_DIR)/reports/cones.txt

# Reach of B in A's layout: the nets the cones read, and spares of every
# type they need within the specification's 15 um of u_range and the FIFO
# control. The second run must fail on a copy without one of those nets and
# without the spares of one type near u_range.
ECO_REACH_LOGIC := u_range/* u_place/write_index* u_place/read_index* u_place/level* u_place/pending_q* \
  u_place/stall* u_place/g_entry*
reach_env = ECO_REACH_LOGIC="$(ECO_REACH_LOGIC)" SPARE_SKIP="$(rre_slice_SPARE_SKIP)" SPARE_REACH_UM=$(SPARE_REACH_UM)

.PHONY: reach-slice-b
reach-slice-b: $(ECO_DIR)/eco_patch.json eco/reach.py eco/reach_break.py
	@env $(reach_env) $(OPENROAD) -python -exit -no_splash eco/reach.py $(ECO_BASE) $< > $(ECO_DIR)/reports/reach.txt 2>&1 \
	  || { cat $(ECO_DIR)/reports/reach.txt; exit 1; }
	@grep -v ORD-0039 $(ECO_DIR)/reports/reach.txt
	@$(OPENROAD) -python -exit -no_splash eco/reach_break.py $(ECO_BASE) $< $(ECO_DIR)/reach_bad.odb > $(ECO_DIR)/logs/reach_break.log 2>&1 \
	  || { cat $(ECO_DIR)/logs/reach_break.log; exit 1; }
	@if env $(reach_env) $(OPENROAD) -python -exit -no_splash eco/reach.py $(ECO_DIR)/reach_bad.odb $< \
	  > $(ECO_DIR)/reports/reach_bad.txt 2>&1; then echo "reach passed a copy without a net and its spares"; exit 1; fi
	@grep -q "FAIL net .* is not in the database" $(ECO_DIR)/reports/reach_bad.txt \
	  && grep -q "FAIL .* um from .*, above" $(ECO_DIR)/reports/reach_bad.txt \
	  || { cat $(ECO_DIR)/reports/reach_bad.txt; echo "reach failed the damaged copy for another reason"; exit 1; }
	@grep "FAIL" $(ECO_DIR)/reports/reach_bad.txt
	@echo "reach fails on the damaged copy as it should"
	@rm -f $(ECO_DIR)/reach_bad.odb

# Spares for the patch's gates, and the ECO itself on a copy of A's final
# slice: rewiring, the touched nets routed again, fill, extraction, GDS
ECO_B_SETTINGS = $(rre_slice.11_route) FILL_CELLS="$(FILL_CELLS)" THREADS=$(ECO_THREADS)

$(ECO_DIR)/eco_spares.csv: $(ECO_DIR)/eco_patch.json $(ECO_BASE) eco/spares.py
	@echo "== rre_slice_b spares"
	@$(OPENROAD) -python -exit -no_splash eco/spares.py $(ECO_BASE) $< $@ $(ECO_DIR)/eco_rewire.txt \
	  > $(ECO_DIR)/logs/spares.log 2>&1 || { tail -n 30 $(ECO_DIR)/logs/spares.log; rm -f $@; exit 1; }
	@grep "^spares: [0-9]\|farthest" $(ECO_DIR)/logs/spares.log
$(ECO_DIR)/eco_rewire.txt: $(ECO_DIR)/eco_spares.csv

# Rewiring and routing in one session: the global router keeps A's guides
# and gives new ones to the touched nets alone, and the detailed router runs
# to its end on them, moving neighbouring wires on M1 to M5 where it must.
$(ECO_DIR)/12_eco_routed.odb: $(ECO_DIR)/eco_rewire.txt eco/eco.tcl $(ECO_BASE) $(rre_slice_SDC_FILES) $(FLOW_COMMON)
	@echo "== rre_slice_b rewiring and routing"
	@env $(call flow_env,rre_slice) LEVEL_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(ECO_B_SETTINGS) \
	  INPUT=$(ECO_BASE) OUTPUT=$@ ECO_REWIRE=$< ECO_TOUCHED=$(ECO_DIR)/eco_touched.txt \
	  $(OPENROAD) -exit -no_init -no_splash eco/eco.tcl > $(ECO_DIR)/logs/12_eco_routed.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/12_eco_routed.log; rm -f $@; exit 1; }
	@grep "^eco:" $(ECO_DIR)/logs/12_eco_routed.log

$(ECO_DIR)/12_final.odb: $(ECO_DIR)/12_eco_routed.odb eco/eco_final.tcl
	@echo "== rre_slice_b 12_final"
	@env $(call flow_env,rre_slice) LEVEL_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports $(ECO_B_SETTINGS) \
	  INPUT=$< OUTPUT=$@ \
	  $(OPENROAD) -exit -no_init -no_splash eco/eco_final.tcl > $(ECO_DIR)/logs/12_final.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/12_final.log; rm -f $@; exit 1; }
	@grep "^eco:" $(ECO_DIR)/logs/12_final.log
$(ECO_DIR)/12_final.def $(ECO_DIR)/12_final.v $(ECO_DIR)/12_final.spef: $(ECO_DIR)/12_final.odb

$(ECO_DIR)/12_final.gds: $(ECO_DIR)/12_final.odb flow/stream_gds.py
	@echo "== rre_slice_b gds"
	@klayout -zz -rd def_file=$(ECO_DIR)/12_final.def -rd gds_file=$@ -rd design=rre_slice \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(rre_slice_MACRO_LEFS))" \
	  -rd gds_files="$(abspath $(CELL_GDS) $(rre_slice_MACRO_GDS))" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/stream_gds.py > $(ECO_DIR)/logs/12_final_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/12_final_gds.log; rm -f $@; exit 1; }

.PHONY: eco-slice-b
eco-slice-b: $(ECO_DIR)/12_final.gds $(ECO_DIR)/eco_spares.csv

# B's slice views for the top, one session a corner as for A
ECO_ABSTRACT_DIR = $(ECO_DIR)/abstract
$(ECO_ABSTRACT_DIR)/rre_slice.lef: $(ECO_DIR)/12_final.odb flow/abstract.tcl flow/abstract_obs.py flow/early_view.py $(rre_slice_SDC_FILES)
	@mkdir -p $(ECO_ABSTRACT_DIR)
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "== rre_slice_b abstract $$corner"; \
	  env $(call flow_env,rre_slice) LEVEL_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_DIR)/reports ABSTRACT_SPEF=$(ECO_DIR)/12_final.spef \
	    CORNER=$$corner ABSTRACT_DIR=$(ECO_ABSTRACT_DIR) PYTHON_KLAYOUT=$(PYTHON_KLAYOUT) $(ABSTRACT_OBS) INPUT=$< \
	    $(OPENROAD) -exit -no_init -no_splash flow/abstract.tcl > $(ECO_DIR)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(ECO_DIR)/logs/abstract_$$corner.log; rm -f $@; exit 1; }; \
	done
	@cmp -s $@ $(ABSTRACT_DIR)/rre_slice.lef || { echo "B's slice LEF differs from A's"; rm -f $@; exit 1; }
$(foreach corner,$(ABSTRACT_CORNERS),$(ECO_ABSTRACT_DIR)/rre_slice_$(corner).lib): $(ECO_ABSTRACT_DIR)/rre_slice.lef

# The top with four B slices: its own synthesis from B's RTL, A's layout,
# and a GDS with B's slices merged in
TOP_B_DIR = $(BUILD)/rre_top_b

$(TOP_B_DIR)/1_synth.v: $(RTL_B_DIR)/.patched flow/synth.tcl $(rre_top_SYNTH_MACRO_LIBS) flow/settings/platform.mk flow/settings/rre_top.mk
	@mkdir -p $(TOP_B_DIR)/logs $(TOP_B_DIR)/reports
	@echo "== rre_top_b 1_synth"
	@env $(call flow_env,rre_top) LEVEL_DIR=$(TOP_B_DIR) REPORT_DIR=$(TOP_B_DIR)/reports $(rre_top.1_synth) \
	  RTL_FILES="$(RTL_B_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DFF_LIB=$(SYNTH_DFF_LIB) \
	  MACRO_LIBS="$(rre_top_SYNTH_MACRO_LIBS)" \
	  $(YOSYS) -c flow/synth.tcl > $(TOP_B_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_B_DIR)/logs/1_synth.log; rm -f $@; exit 1; }

TOP_B_BASE ?= $(BUILD)/rre_top
$(foreach kind,def v spef,$(TOP_B_BASE)/12_final.$(kind)): $(TOP_B_BASE)/12_final.odb
$(foreach kind,odb def v spef,$(TOP_B_DIR)/12_final.$(kind)): $(TOP_B_DIR)/12_final.%: $(TOP_B_BASE)/12_final.%
	@mkdir -p $(TOP_B_DIR)/logs
	@cp $< $@

$(TOP_B_DIR)/12_final.gds: $(TOP_B_DIR)/12_final.def $(ECO_DIR)/12_final.gds flow/stream_gds.py
	@echo "== rre_top_b gds"
	@klayout -zz -rd def_file=$(TOP_B_DIR)/12_final.def -rd gds_file=$@ -rd design=rre_top \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(rre_top_MACRO_LEFS))" \
	  -rd gds_files="$(abspath $(CELL_GDS) $(ECO_DIR)/12_final.gds)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/stream_gds.py > $(TOP_B_DIR)/logs/12_final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_B_DIR)/logs/12_final_gds.log; rm -f $@; exit 1; }

.PHONY: eco-top-b config-top-b
eco-top-b: $(TOP_B_DIR)/1_synth.v $(foreach kind,odb def v spef gds,$(TOP_B_DIR)/12_final.$(kind)) $(ECO_ABSTRACT_DIR)/rre_slice.lef

# B's top configuration follows A's; run after A's changes, and commit both.
config-top-b:
	python3 eco/top_b_config.py signoff/rre_top.toml signoff/rre_top_b.toml
