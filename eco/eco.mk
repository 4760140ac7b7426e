# Later steppings: patched RTL, and for B the metal-only ECO on A's routed
# slice. C's slice is built on every layer from its RTL (C_BUILD), and
# both later tops keep A's layout with the stepping's slices.

RTL_A_DIR ?= rtl
ECO_STEPPINGS := b c
C_BUILD = $(BUILD)/c

# C's metal-only ECO on B's routed slice ran up to commit 752d847 and
# stops with the repaired patch at its spare step, since the patch needs
# more NAND2 and NOR2 spares than B leaves. Its rules load only with
# C_METAL_ECO=1, outside the build and CI.
C_METAL_ECO ?=
METAL_ECO_STEPPINGS := b $(if $(C_METAL_ECO),c)

# Each stepping's RTL is A's with its patches and those of the steppings before it.
ECO_PATCHES_b := eco/range_clip.patch eco/place_ready.patch
ECO_PATCHES_c := $(ECO_PATCHES_b) eco/sweep_no_wait.patch

# The stepping whose final layout each ECO starts from
ECO_FROM_b := a
ECO_FROM_c := b
# The top whose layout each later top keeps
TOP_FROM_b := a
TOP_FROM_c := a
level_dir = $(BUILD)/$(1)$(if $(filter-out a,$(2)),_$(2))

# Logic that each patch changes, for its reach: B's range extractor and FIFO
# control, and C's sweep, stall register and settings
ECO_REACH_LOGIC_b := u_range/* u_place/write_index* u_place/read_index* u_place/level* u_place/pending_q* \
  u_place/stall* u_place/g_entry*
ECO_REACH_LOGIC_c := u_sweep/* u_place/stall* sweep_wait_q*

ECO_ROUNDS ?= 20

# C's change shows only while SWEEP_WAIT is all zeros and the sweep asks
# for its slot, which the cone search's random patterns reach only with a
# bias per bus. The sweep's request comes from the row table late in the
# cycle, so the patch takes it at its last gates. Its new nets take a
# prefix of their own, since B's took eco_n and the numbers of each
# stepping's synthesis can meet. The sweep's bubble, pointer and phase
# change only where the pointer's row also equals a descriptor's, which 32
# biased chunks missed (only the stall register was found), so C takes 256.
ECO_CONES_SETTINGS_c := ECO_BUS_CHUNKS=256 ECO_LATE_DEPTH=8 ECO_NET_PREFIX=eco_c_

# B left C few NAND2, NOR2 and inverter spares near the sweep, so C's gates
# may take a nearby AOI22, OAI22 or XNOR2 with inputs joined or tied low.
ECO_SPARES_SETTINGS_c := ECO_SPARE_STANDINS=1
ECO_SETTINGS = $(rre_slice.11_route) FILL_CELLS="$(FILL_CELLS)" THREADS=$(ECO_THREADS)

# RTL, a patched copy of the frozen A RTL. Each stage below reruns when
# the hash of its inputs and settings changes, as the flow's stages do.
# $(1) stepping
define rtl_rules
RTL_$(1)_DIR = $(BUILD)/rtl_$(1)
RTL_$(1)_FILES = $$(RTL_$(1)_DIR)/rre_pkg.sv $$(filter-out $$(RTL_$(1)_DIR)/rre_pkg.sv,$$(addprefix $$(RTL_$(1)_DIR)/,$$(notdir $$(sort $$(wildcard $(RTL_A_DIR)/*.sv)))))
.PHONY: rtl-$(1)
$(BUILD)/rtl_$(1).sig: $$(wildcard $(RTL_A_DIR)/*.sv) $$(ECO_PATCHES_$(1)) FORCE
	$$(call signature,$$(ECO_PATCHES_$(1)))
$$(RTL_$(1)_DIR)/.patched: $(BUILD)/rtl_$(1).sig
	@echo "== rtl_$(1)"
	@rm -rf $$(RTL_$(1)_DIR)
	@mkdir -p $$(RTL_$(1)_DIR)
	@cp $(RTL_A_DIR)/*.sv $$(RTL_$(1)_DIR)/
	@for patch_file in $$(ECO_PATCHES_$(1)); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p2 -d $$(RTL_$(1)_DIR) -i $$(abspath $$$$patch_file) \
	    || { echo "$$$$patch_file does not apply"; exit 1; }; \
	done
	@touch $$@

rtl-$(1): $$(RTL_$(1)_DIR)/.patched
$$(RTL_$(1)_FILES): $$(RTL_$(1)_DIR)/.patched
endef
$(foreach stepping,$(ECO_STEPPINGS),$(eval $(call rtl_rules,$(stepping))))

# The metal-only ECO of a slice on the routed slice of the stepping before it
# $(1) stepping, $(2) the stepping it starts from
define eco_rules
ECO_$(1)_DIR = $(BUILD)/rre_slice_$(1)
ECO_$(1)_BASE ?= $(call level_dir,rre_slice,$(2))/12_final.odb
ECO_$(1)_BASE_SPEF ?= $$(basename $$(ECO_$(1)_BASE)).spef
.PHONY: synth-slice-$(1) reach-slice-$(1) eco-slice-$(1)

# The slice, synthesised with A's script and settings
$$(ECO_$(1)_DIR)/1_synth.sig: $$(RTL_$(1)_FILES) flow/synth.tcl $$(rre_slice_SYNTH_MACRO_LIBS) flow/settings/platform.mk FORCE
	$$(call signature,$$(rre_slice.1_synth))
$$(ECO_$(1)_DIR)/1_synth.v: $$(ECO_$(1)_DIR)/1_synth.sig
	@mkdir -p $$(ECO_$(1)_DIR)/logs $$(ECO_$(1)_DIR)/reports
	@echo "== rre_slice_$(1) 1_synth"
	@env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports $$(rre_slice.1_synth) \
	  RTL_FILES="$$(RTL_$(1)_FILES)" SYNTH_LIBS="$$(SYNTH_LIBS)" SYNTH_DFF_LIB=$$(SYNTH_DFF_LIB) \
	  MACRO_LIBS="$$(rre_slice_SYNTH_MACRO_LIBS)" \
	  $$(YOSYS) -c flow/synth.tcl > $$(ECO_$(1)_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $$(ECO_$(1)_DIR)/logs/1_synth.log; rm -f $$@; exit 1; }

synth-slice-$(1): $$(ECO_$(1)_DIR)/1_synth.v

$$(ECO_$(1)_DIR)/1_synth_odb.sig: $$(ECO_$(1)_DIR)/1_synth.v eco/netlist_db.tcl FORCE
	$$(call signature,)
$$(ECO_$(1)_DIR)/1_synth.odb: $$(ECO_$(1)_DIR)/1_synth_odb.sig
	@echo "== rre_slice_$(1) 1_synth.odb"
	@env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports INPUT=$$(ECO_$(1)_DIR)/1_synth.v OUTPUT=$$@ \
	  $$(OPENROAD) -exit -no_init -no_splash eco/netlist_db.tcl > $$(ECO_$(1)_DIR)/logs/1_synth_odb.log 2>&1 \
	  || { tail -n 30 $$(ECO_$(1)_DIR)/logs/1_synth_odb.log; rm -f $$@; exit 1; }

# Slack at the base's register outputs: the patch reads those under 300 ps
# through a spare inverter beside the register.
$$(ECO_$(1)_DIR)/base_slack.sig: $$(ECO_$(1)_BASE) $$(ECO_$(1)_BASE_SPEF) eco/slack.tcl $$(rre_slice_SDC_FILES) $$(FLOW_COMMON) FORCE
	$$(call signature,)
$$(ECO_$(1)_DIR)/base_slack.txt: $$(ECO_$(1)_DIR)/base_slack.sig
	@mkdir -p $$(ECO_$(1)_DIR)/logs
	@echo "== rre_slice_$(1) base slack"
	@env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports CLOCK_TREE_BUILT=1 \
	  INPUT=$$(ECO_$(1)_BASE) ECO_BASE_SPEF=$$(ECO_$(1)_BASE_SPEF) OUTPUT=$$@ \
	  $$(OPENROAD) -exit -no_init -no_splash eco/slack.tcl > $$(ECO_$(1)_DIR)/logs/base_slack.log 2>&1 \
	  || { tail -n 30 $$(ECO_$(1)_DIR)/logs/base_slack.log; rm -f $$@; exit 1; }

# Changed registers and their cones, on the base's final slice. Each round
# that ends with 3 found a counterexample to its proof and hands it to the next.
$$(ECO_$(1)_DIR)/eco_patch.sig: $$(ECO_$(1)_DIR)/1_synth.odb $$(ECO_$(1)_BASE) $$(ECO_$(1)_DIR)/base_slack.txt eco/cones.py eco/netlist.py FORCE
	$$(call signature,$$(ECO_CONES_SETTINGS_$(1)) $$(ECO_ROUNDS))
$$(ECO_$(1)_DIR)/eco_patch.json: $$(ECO_$(1)_DIR)/eco_patch.sig
	@echo "== rre_slice_$(1) cones"
	@rm -f $$@ $$@.examples
	@for round in $$$$(seq $$(ECO_ROUNDS)); do \
	  env LIBS_SS="$$(LIBS_SS)" SPARE_CELLS="$$(rre_slice_SPARE_CELLS)" ECO_IGNORE_PORTS="scan_out*" YOSYS=$$(YOSYS) $$(ECO_CONES_SETTINGS_$(1)) \
	    ECO_SLACK=$$(ECO_$(1)_DIR)/base_slack.txt ECO_BASE=$$(ECO_$(1)_BASE) ECO_SYNTH_DB=$$(ECO_$(1)_DIR)/1_synth.odb ECO_PATCH=$$@ \
	    $$(OPENROAD) -python -exit -no_splash eco/cones.py > $$(ECO_$(1)_DIR)/logs/cones.log 2>&1; status=$$$$?; \
	  test $$$$status = 3 || break; \
	done; \
	if test $$$$status != 0; then tail -n 30 $$(ECO_$(1)_DIR)/logs/cones.log; rm -f $$@; exit 1; fi
	@grep -v "ORD-0039\|is A's" $$(ECO_$(1)_DIR)/logs/cones.log | grep -v "^cones: reads" > $$(ECO_$(1)_DIR)/reports/cones.txt
	@tail -n 4 $$(ECO_$(1)_DIR)/reports/cones.txt

# Reach in the base's layout: the nets the cones read, and spares of every
# type they need within the specification's 15 um of the patched logic. The
# second run must fail on a copy without one of those nets and without the
# spares of one type near that logic.
reach-slice-$(1): $$(ECO_$(1)_DIR)/eco_patch.json eco/reach.py eco/reach_break.py
	@env ECO_REACH_LOGIC="$$(ECO_REACH_LOGIC_$(1))" SPARE_SKIP="$$(rre_slice_SPARE_SKIP)" SPARE_REACH_UM=$$(SPARE_REACH_UM) \
	  $$(OPENROAD) -python -exit -no_splash eco/reach.py $$(ECO_$(1)_BASE) $$< > $$(ECO_$(1)_DIR)/reports/reach.txt 2>&1 \
	  || { cat $$(ECO_$(1)_DIR)/reports/reach.txt; exit 1; }
	@grep -v ORD-0039 $$(ECO_$(1)_DIR)/reports/reach.txt
	@env ECO_REACH_LOGIC="$$(ECO_REACH_LOGIC_$(1))" $$(OPENROAD) -python -exit -no_splash eco/reach_break.py $$(ECO_$(1)_BASE) $$< \
	  $$(ECO_$(1)_DIR)/reach_bad.odb > $$(ECO_$(1)_DIR)/logs/reach_break.log 2>&1 \
	  || { cat $$(ECO_$(1)_DIR)/logs/reach_break.log; exit 1; }
	@if env ECO_REACH_LOGIC="$$(ECO_REACH_LOGIC_$(1))" SPARE_SKIP="$$(rre_slice_SPARE_SKIP)" SPARE_REACH_UM=$$(SPARE_REACH_UM) \
	  $$(OPENROAD) -python -exit -no_splash eco/reach.py $$(ECO_$(1)_DIR)/reach_bad.odb $$< \
	  > $$(ECO_$(1)_DIR)/reports/reach_bad.txt 2>&1; then echo "reach passed a copy without a net and its spares"; exit 1; fi
	@grep -q "FAIL net .* is not in the database" $$(ECO_$(1)_DIR)/reports/reach_bad.txt \
	  && grep -q "FAIL .* um from .*, above" $$(ECO_$(1)_DIR)/reports/reach_bad.txt \
	  || { cat $$(ECO_$(1)_DIR)/reports/reach_bad.txt; echo "reach failed the damaged copy for another reason"; exit 1; }
	@grep "FAIL" $$(ECO_$(1)_DIR)/reports/reach_bad.txt
	@echo "reach fails on the damaged copy as it should"
	@rm -f $$(ECO_$(1)_DIR)/reach_bad.odb

# Spares for the patch's gates, and the ECO itself on a copy of the base's
# final slice: rewiring, the touched nets routed again, fill, extraction, GDS
$$(ECO_$(1)_DIR)/eco_spares.sig: $$(ECO_$(1)_DIR)/eco_patch.json $$(ECO_$(1)_BASE) eco/spares.py FORCE
	$$(call signature,$$(ECO_SPARES_SETTINGS_$(1)))
$$(ECO_$(1)_DIR)/eco_spares.csv: $$(ECO_$(1)_DIR)/eco_spares.sig
	@echo "== rre_slice_$(1) spares"
	@env $$(ECO_SPARES_SETTINGS_$(1)) $$(OPENROAD) -python -exit -no_splash eco/spares.py $$(ECO_$(1)_BASE) $$(ECO_$(1)_DIR)/eco_patch.json $$@ $$(ECO_$(1)_DIR)/eco_rewire.txt \
	  > $$(ECO_$(1)_DIR)/logs/spares.log 2>&1 || { tail -n 30 $$(ECO_$(1)_DIR)/logs/spares.log; rm -f $$@; exit 1; }
	@grep "^spares: [0-9]\|farthest" $$(ECO_$(1)_DIR)/logs/spares.log
$$(ECO_$(1)_DIR)/eco_rewire.txt: $$(ECO_$(1)_DIR)/eco_spares.csv

# The patch's timing before routing, with placement parasitics on every net
.PHONY: patch-timing-$(1)
patch-timing-$(1): $$(ECO_$(1)_DIR)/eco_rewire.txt eco/patch_timing.tcl eco/rewire.tcl
	@env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports $$(ECO_SETTINGS) \
	  INPUT=$$(ECO_$(1)_BASE) ECO_REWIRE=$$< ECO_SPARES=$$(ECO_$(1)_DIR)/eco_spares.csv OUTPUT=$$(ECO_$(1)_DIR)/reports/patch_timing.txt \
	  $$(OPENROAD) -exit -no_init -no_splash eco/patch_timing.tcl > $$(ECO_$(1)_DIR)/logs/patch_timing.log 2>&1 \
	  || { tail -n 30 $$(ECO_$(1)_DIR)/logs/patch_timing.log; exit 1; }
	@grep "setup\|rewired" $$(ECO_$(1)_DIR)/reports/patch_timing.txt

# Rewiring and routing in one session: the global router keeps the base's
# guides and gives new ones to the touched nets alone, and the detailed
# router runs to its end on them, moving neighbouring wires on M1 to M5
# where it must.
$$(ECO_$(1)_DIR)/12_eco_routed.sig: $$(ECO_$(1)_DIR)/eco_rewire.txt eco/eco.tcl eco/rewire.tcl $$(ECO_$(1)_BASE) $$(rre_slice_SDC_FILES) $$(FLOW_COMMON) FORCE
	$$(call signature,$$(ECO_SETTINGS))
$$(ECO_$(1)_DIR)/12_eco_routed.odb: $$(ECO_$(1)_DIR)/12_eco_routed.sig
	@echo "== rre_slice_$(1) rewiring and routing"
	@env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports $$(ECO_SETTINGS) \
	  STEPPING=$(1) INPUT=$$(ECO_$(1)_BASE) OUTPUT=$$@ ECO_REWIRE=$$(ECO_$(1)_DIR)/eco_rewire.txt ECO_TOUCHED=$$(ECO_$(1)_DIR)/eco_touched.txt \
	  $$(OPENROAD) -exit -no_init -no_splash eco/eco.tcl > $$(ECO_$(1)_DIR)/logs/12_eco_routed.log 2>&1 \
	  || { tail -n 30 $$(ECO_$(1)_DIR)/logs/12_eco_routed.log; rm -f $$@; exit 1; }
	@grep "^eco:" $$(ECO_$(1)_DIR)/logs/12_eco_routed.log

$$(ECO_$(1)_DIR)/12_final.sig: $$(ECO_$(1)_DIR)/12_eco_routed.odb eco/eco_final.tcl $$(FLOW_COMMON) FORCE
	$$(call signature,$$(ECO_SETTINGS))
$$(ECO_$(1)_DIR)/12_final.odb: $$(ECO_$(1)_DIR)/12_final.sig
	@echo "== rre_slice_$(1) 12_final"
	@env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports $$(ECO_SETTINGS) \
	  STEPPING=$(1) INPUT=$$(ECO_$(1)_DIR)/12_eco_routed.odb OUTPUT=$$@ \
	  $$(OPENROAD) -exit -no_init -no_splash eco/eco_final.tcl > $$(ECO_$(1)_DIR)/logs/12_final.log 2>&1 \
	  || { tail -n 30 $$(ECO_$(1)_DIR)/logs/12_final.log; rm -f $$@; exit 1; }
	@grep "^eco:" $$(ECO_$(1)_DIR)/logs/12_final.log
$$(ECO_$(1)_DIR)/12_final.def $$(ECO_$(1)_DIR)/12_final.v $$(ECO_$(1)_DIR)/12_final.spef: $$(ECO_$(1)_DIR)/12_final.odb

eco-slice-$(1): $$(ECO_$(1)_DIR)/12_final.gds $$(ECO_$(1)_DIR)/eco_spares.csv

# Slice views for the top, one session a corner as for A. The LEF must be A's.
$$(ECO_$(1)_DIR)/abstract.sig: $$(ECO_$(1)_DIR)/12_final.odb $$(ECO_$(1)_DIR)/12_final.spef flow/abstract.tcl flow/abstract_obs.py flow/early_view.py $$(rre_slice_SDC_FILES) $$(ABSTRACT_DIR)/rre_slice.lef $$(FLOW_COMMON) FORCE
	$$(call signature,$$(ABSTRACT_CORNERS) $$(ABSTRACT_OBS) THREADS=$$(FLOW_THREADS))
$$(ECO_$(1)_DIR)/abstract/rre_slice.lef: $$(ECO_$(1)_DIR)/abstract.sig
	@mkdir -p $$(ECO_$(1)_DIR)/abstract
	@for corner in $$(ABSTRACT_CORNERS); do \
	  echo "== rre_slice_$(1) abstract $$$$corner"; \
	  env $$(call flow_env,rre_slice) LEVEL_DIR=$$(ECO_$(1)_DIR) REPORT_DIR=$$(ECO_$(1)_DIR)/reports ABSTRACT_SPEF=$$(ECO_$(1)_DIR)/12_final.spef \
	    CORNER=$$$$corner ABSTRACT_DIR=$$(ECO_$(1)_DIR)/abstract PYTHON_KLAYOUT=$$(PYTHON_KLAYOUT) $$(ABSTRACT_OBS) INPUT=$$(ECO_$(1)_DIR)/12_final.odb \
	    $$(OPENROAD) -exit -no_init -no_splash flow/abstract.tcl > $$(ECO_$(1)_DIR)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -n 30 $$(ECO_$(1)_DIR)/logs/abstract_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
	@cmp -s $$@ $$(ABSTRACT_DIR)/rre_slice.lef || { echo "the $(1) slice's LEF differs from A's"; rm -f $$@; exit 1; }
$$(foreach corner,$$(ABSTRACT_CORNERS),$$(ECO_$(1)_DIR)/abstract/rre_slice_$$(corner).lib): $$(ECO_$(1)_DIR)/abstract/rre_slice.lef

endef
$(foreach stepping,$(METAL_ECO_STEPPINGS),$(eval $(call eco_rules,$(stepping),$(ECO_FROM_$(stepping)))))

# C's slice: the flow on every layer in a build folder of its own, from C's
# RTL and the settings in flow/settings/stepping_c.mk. Its final files and
# views are then copied to build/rre_slice_c, where each later step reads a
# stepping's slice, a file only when its content changed.
C_SLICE_FILES := 1_synth.v $(foreach kind,odb def v spef gds,12_final.$(kind)) \
  $(foreach corner,$(ABSTRACT_CORNERS),abstract/rre_slice_$(corner).lib) abstract/rre_slice.lef
.PHONY: final-slice-c
ifeq ($(C_METAL_ECO),)
final-slice-c: rtl-c $(ABSTRACT_DIR)/rre_slice.lef
	@$(MAKE) --no-print-directory FLOW_STEPPING=c BUILD=$(C_BUILD) RTL_DIR=$(RTL_c_DIR) final-slice
	@for file in $(C_SLICE_FILES); do \
	  mkdir -p $$(dirname $(BUILD)/rre_slice_c/$$file); \
	  cmp -s $(C_BUILD)/rre_slice/$$file $(BUILD)/rre_slice_c/$$file || cp $(C_BUILD)/rre_slice/$$file $(BUILD)/rre_slice_c/$$file || exit 1; \
	done
	@cmp -s $(BUILD)/rre_slice_c/abstract/rre_slice.lef $(ABSTRACT_DIR)/rre_slice.lef \
	  || { echo "the C slice's LEF differs from A's, so it can't stand in A's top"; exit 1; }
$(addprefix $(BUILD)/rre_slice_c/,$(C_SLICE_FILES)): final-slice-c ;
eco-slice-c: final-slice-c
endif

# The top with four new slices: its own synthesis from the stepping's RTL,
# the layout of A's top, and a GDS with the new slices merged in
# $(1) stepping, $(2) the stepping whose top layout it keeps
define top_rules
TOP_$(1)_DIR = $(BUILD)/rre_top_$(1)
TOP_$(1)_BASE ?= $(call level_dir,rre_top,$(2))
.PHONY: eco-top-$(1)
$$(TOP_$(1)_DIR)/1_synth.sig: $$(RTL_$(1)_FILES) flow/synth.tcl $$(rre_top_SYNTH_MACRO_LIBS) flow/settings/platform.mk FORCE
	$$(call signature,$$(rre_top.1_synth))
$$(TOP_$(1)_DIR)/1_synth.v: $$(TOP_$(1)_DIR)/1_synth.sig
	@mkdir -p $$(TOP_$(1)_DIR)/logs $$(TOP_$(1)_DIR)/reports
	@echo "== rre_top_$(1) 1_synth"
	@env $$(call flow_env,rre_top) LEVEL_DIR=$$(TOP_$(1)_DIR) REPORT_DIR=$$(TOP_$(1)_DIR)/reports $$(rre_top.1_synth) \
	  RTL_FILES="$$(RTL_$(1)_FILES)" SYNTH_LIBS="$$(SYNTH_LIBS)" SYNTH_DFF_LIB=$$(SYNTH_DFF_LIB) \
	  MACRO_LIBS="$$(rre_top_SYNTH_MACRO_LIBS)" \
	  $$(YOSYS) -c flow/synth.tcl > $$(TOP_$(1)_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $$(TOP_$(1)_DIR)/logs/1_synth.log; rm -f $$@; exit 1; }

$$(foreach kind,odb def v spef,$$(TOP_$(1)_DIR)/12_final.$$(kind)): $$(TOP_$(1)_DIR)/12_final.%: $$(TOP_$(1)_BASE)/12_final.%
	@mkdir -p $$(TOP_$(1)_DIR)/logs
	@cp $$< $$@

eco-top-$(1): $$(TOP_$(1)_DIR)/1_synth.v $$(foreach kind,odb def v spef gds,$$(TOP_$(1)_DIR)/12_final.$$(kind)) \
  $(BUILD)/rre_slice_$(1)/abstract/rre_slice.lef
endef
$(foreach stepping,$(ECO_STEPPINGS),$(eval $(call top_rules,$(stepping),$(TOP_FROM_$(stepping)))))

# GDS of each stepping's levels, the top with that stepping's slices. C's
# slice, built by the flow, streams its own in its build folder.
.PHONY: eco-slice-c
$(foreach stepping,$(METAL_ECO_STEPPINGS),$(eval $(call stream_rules,$(call level_dir,rre_slice,$(stepping))/12_final.gds,$(call level_dir,rre_slice,$(stepping))/12_final.def,rre_slice,$(rre_slice_MACRO_LEFS),$(rre_slice_MACRO_GDS),flow/stream_gds.py)))
$(foreach stepping,$(ECO_STEPPINGS),$(eval $(call stream_rules,$(call level_dir,rre_top,$(stepping))/12_final.gds,$(call level_dir,rre_top,$(stepping))/12_final.def,rre_top,$(rre_top_MACRO_LEFS),$(call level_dir,rre_slice,$(stepping))/12_final.gds,flow/stream_gds.py)))

# A's top database files come from its final stage.
$(foreach kind,def v spef,$(BUILD)/rre_top/12_final.$(kind)): $(BUILD)/rre_top/12_final.odb

# Each later top's configuration follows A's; run after A's changes, and commit them.
.PHONY: config-top-b config-top-c
config-top-b config-top-c: config-top-%:
	python3 eco/top_config.py $* signoff/rre_top.toml signoff/rre_top_$*.toml
