# Implementation flow: synthesis to placement, slice first, then the top

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
YOSYS ?= yosys

RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/rre_pkg.sv $(filter-out $(RTL_DIR)/rre_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
# A grade's own copy of a module takes the place of A's
ifneq ($(GRADE_RTL_DIR),)
RTL_FILES := $(foreach file,$(RTL_FILES),$(or $(wildcard $(GRADE_RTL_DIR)/$(notdir $(file))),$(file)))
endif
SDC_DIR ?= constraints

ABSTRACT_DIR = $(BUILD)/rre_slice/abstract
ABSTRACT_EARLY_DIR = $(BUILD)/rre_slice/abstract_early
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
# The slice LEF's covers reach M4, with windows as wide as each layer's
# spacing to the pins; the M5 cover is laid by the top after its grid.
ABSTRACT_OBS := ABSTRACT_TOP_LAYER=M4 ABSTRACT_WINDOW=default=0.08 ABSTRACT_COVER_LAYER=M5

include flow/settings/platform.mk
include flow/settings/rre_slice.mk
include flow/settings/rre_top.mk
ifneq ($(GRADE),)
include flow/settings/grade_$(GRADE).mk
endif
ifneq ($(FLOW_STEPPING),)
include flow/settings/stepping_$(FLOW_STEPPING).mk
endif

FLOW_COMMON := flow/settings/platform.mk flow/open.tcl flow/report.tcl flow/fanout_tree.tcl flow/clock_report.tcl flow/clock_gates.tcl flow/sram_clock.tcl

# Stage signatures
# A stage reruns when the hash of its inputs and settings changes, never on
# a date alone. The signature file is rewritten only when its content moves.
define signature
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Environment seen by every stage script
flow_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) REPORT_DIR=$(BUILD)/$(1)/reports \
  THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  LIBS_SS="$(LIBS_SS) $($(1)_MACRO_LIBS_SS)" LIBS_FF="$(LIBS_FF) $($(1)_MACRO_LIBS_FF)" \
  LIBS_TT="$(LIBS_TT) $($(1)_MACRO_LIBS_TT)" MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  SDC_FILE=$($(1)_SDC) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# $(1) level, $(2) stage file without suffix, $(3) script, $(4) input, $(5) settings
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) $(2)"
	@env $(call flow_env,$(1)) $(5) INPUT=$(4) OUTPUT=$(BUILD)/$(1)/$(2).odb \
	  $(if $(filter %.py,$(3)),$(OPENROAD) -python -exit -no_splash,$(OPENROAD) -exit -no_init -no_splash) $(3) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; rm -f $(BUILD)/$(1)/$(2).odb; exit 1; }
endef

# $(1) level, $(2) stage file, $(3) script, $(4) input file, $(5) extra inputs
define stage_rules
$(BUILD)/$(1)/$(2).sig: $(4) $(3) $(5) $(FLOW_COMMON) FORCE
	$$(call signature,$$($(1).$(2)) THREADS=$(FLOW_THREADS))
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sig
	$$(call run_stage,$(1),$(2),$(3),$(4),$$($(1).$(2)))
endef

# Synthesis
define synth_rules
$(BUILD)/$(1)/1_synth.sig: $(RTL_FILES) flow/synth.tcl $($(1)_SYNTH_MACRO_LIBS) flow/settings/platform.mk FORCE
	$$(call signature,$$($(1).1_synth) $(RTL_FILES))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sig
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "== $(1) 1_synth"
	@env $(call flow_env,$(1)) $$($(1).1_synth) RTL_FILES="$(RTL_FILES)" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DFF_LIB=$(SYNTH_DFF_LIB) MACRO_LIBS="$($(1)_SYNTH_MACRO_LIBS)" \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/1_synth.log; rm -f $$@; exit 1; }
endef

LEVELS := rre_slice rre_top
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),2_floorplan,flow/$(level)_floorplan.tcl,$(BUILD)/$(level)/1_synth.v,$($(level)_MACRO_LEFS) $($(level)_SDC_FILES))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),3_scan,flow/scan_replace.py,$(BUILD)/$(level)/2_floorplan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),4_pins,flow/$(level)_pins.py,$(BUILD)/$(level)/3_scan.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),5_macros,flow/$(level)_macros.py,$(BUILD)/$(level)/4_pins.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),6_pdn,flow/$(level)_pdn.tcl,$(BUILD)/$(level)/5_macros.odb,$($(level)_PDN_INPUTS))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),7_gplace,flow/global_place.tcl,$(BUILD)/$(level)/6_pdn.odb,$($(level)_SDC_FILES) $($(level)_MACRO_LIBS_SS))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),7_spares,flow/spares.py,$(BUILD)/$(level)/7_gplace.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),8_stitch,flow/scan_stitch.py,$(BUILD)/$(level)/7_spares.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),9_place,flow/place.tcl,$(BUILD)/$(level)/8_stitch.odb,$($(level)_SDC_FILES) $($(level)_MACRO_LIBS_SS))))

# Clock tree, routing and the final database
# A grade may give a level a clock tree or ECO script of its own
# (LEVEL_CTS_SCRIPT, LEVEL_ECO_SCRIPT), so that the released stages keep
# theirs unchanged.
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),10_cts,$(or $($(level)_CTS_SCRIPT),flow/$(level)_cts.tcl),$(BUILD)/$(level)/9_place.odb,$($(level)_SDC_FILES) $($(level)_MACRO_LIBS_SS) $($(level)_MACRO_LIBS_FF) $($(level)_EARLY_LIBS) $($(level)_CTS_INPUTS))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),11_route,flow/route.tcl,$(BUILD)/$(level)/10_cts.odb,$($(level)_SDC_FILES) $($(level)_MACRO_LIBS_SS) $($(level)_MACRO_LIBS_FF) $($(level)_EARLY_LIBS))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),12_eco,$(or $($(level)_ECO_SCRIPT),flow/eco.tcl),$(BUILD)/$(level)/11_route.odb,flow/extract.tcl $($(level)_SDC_FILES) $($(level)_FINAL_VIEWS))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),12_final,flow/final.tcl,$(BUILD)/$(level)/12_eco.odb,$(BUILD)/$(level)/12_eco_swaps.txt $($(level)_SDC_FILES) $($(level)_FINAL_VIEWS))))

# The ECO stage's Vt swaps leave its database as routed and go to the final
# stage in their own list, so the list is an input of its own.
$(foreach level,$(LEVELS),$(BUILD)/$(level)/12_eco_swaps.txt): %_swaps.txt: %.odb

# GDS from the final DEF, with the kit's cells and each level's macros merged in
# $(1) GDS, $(2) DEF, $(3) design, $(4) LEF files, $(5) GDS files besides the kit's, $(6) stream script
define stream_rules
$(1:.gds=_gds.sig): $(2) $(6) $(5) FORCE
	$$(call signature,)
$(1): $(1:.gds=_gds.sig)
	@mkdir -p $(dir $(1))logs
	@echo "== $(3) gds $(1)"
	@klayout -zz -rd def_file=$(2) -rd gds_file=$(1) -rd design=$(3) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$$(abspath $(TECH_LEF) $(CELL_LEFS) $(4))" \
	  -rd gds_files="$$(abspath $(CELL_GDS) $(5))" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -r $(6) > $(dir $(1))logs/$(notdir $(1:.gds=_gds.log)) 2>&1 \
	  || { tail -n 30 $(dir $(1))logs/$(notdir $(1:.gds=_gds.log)); rm -f $(1); exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call stream_rules,$(BUILD)/$(level)/12_final.gds,$(BUILD)/$(level)/12_final.def,$(level),$($(level)_MACRO_LEFS),$($(level)_MACRO_GDS),flow/stream_gds.py)))
$(foreach kind,def v spef,$(BUILD)/rre_slice/12_final.$(kind)): $(BUILD)/rre_slice/12_final.odb
$(BUILD)/%/reports/12_final.png: $(BUILD)/%/12_final.odb flow/layout_image.py
	@klayout -zz -rd def_file=$(BUILD)/$*/12_final.def -rd png_file=$@ -rd width=1200 -rd height=800 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($*_MACRO_LEFS)" -r flow/layout_image.py > $(BUILD)/$*/logs/12_final_image.log 2>&1

# Slice views for the top, one session a corner. The early views come from
# the slice after its clock tree and carry the top to routing; the final ones
# come from the routed and extracted slice, and the top's ECO stage times
# against them. Both LEFs hold the outline and pins alone, and must be equal.
# $(1) folder, $(2) source stage, $(3) settings
define abstract_rules
$(1)/abstract.sig: $(BUILD)/rre_slice/$(2).odb flow/abstract.tcl flow/abstract_obs.py flow/early_view.py $(rre_slice_SDC_FILES) $(FLOW_COMMON) FORCE
	$$(call signature,$(ABSTRACT_CORNERS) $(3) $(ABSTRACT_OBS) THREADS=$(FLOW_THREADS))
$(1)/rre_slice.lef: $(1)/abstract.sig
	@mkdir -p $(1) $(BUILD)/rre_slice/logs
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "== rre_slice $(notdir $(1)) $$$$corner"; \
	  env $(call flow_env,rre_slice) $(3) CORNER=$$$$corner ABSTRACT_DIR=$(1) PYTHON_KLAYOUT=$(PYTHON_KLAYOUT) \
	    $(ABSTRACT_OBS) INPUT=$(BUILD)/rre_slice/$(2).odb \
	    $(OPENROAD) -exit -no_init -no_splash flow/abstract.tcl \
	    > $(BUILD)/rre_slice/logs/$(notdir $(1))_$$$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/rre_slice/logs/$(notdir $(1))_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
$(foreach corner,$(ABSTRACT_CORNERS),$(1)/rre_slice_$(corner).lib $(1)/rre_slice_$(corner)_early.lib $(1)/rre_slice_$(corner)_latency.txt) $(1)/rre_slice_cover.txt: $(1)/rre_slice.lef
endef
$(eval $(call abstract_rules,$(ABSTRACT_EARLY_DIR),$(rre_slice_ABSTRACT_EARLY_SOURCE),$(rre_slice_ABSTRACT_EARLY_SETTINGS)))
$(eval $(call abstract_rules,$(ABSTRACT_DIR),$(rre_slice_ABSTRACT_SOURCE),$(rre_slice_ABSTRACT_SETTINGS)))

# Layout pictures of the placed levels
$(BUILD)/%/9_place.def: $(BUILD)/%/9_place.odb flow/write_def.tcl
	@env INPUT=$< OUTPUT=$@ $(OPENROAD) -exit -no_init -no_splash flow/write_def.tcl > $(BUILD)/$*/logs/9_place_def.log 2>&1
$(BUILD)/%/reports/9_place.png: $(BUILD)/%/9_place.def flow/layout_image.py
	@klayout -zz -rd def_file=$< -rd png_file=$@ -rd width=1200 -rd height=800 \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $($*_MACRO_LEFS)" -r flow/layout_image.py > $(BUILD)/$*/logs/9_place_image.log 2>&1

.PHONY: FORCE synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top image-slice image-top
.PHONY: cts-slice route-slice final-slice abstract-early-slice cts-top route-top final-top
FORCE:

synth-slice: $(BUILD)/rre_slice/1_synth.v
floorplan-slice: $(BUILD)/rre_slice/6_pdn.odb
place-slice: $(BUILD)/rre_slice/9_place.odb
abstract-slice: $(ABSTRACT_DIR)/rre_slice.lef
synth-top: $(BUILD)/rre_top/1_synth.v
floorplan-top: $(BUILD)/rre_top/6_pdn.odb
place-top: $(BUILD)/rre_top/9_place.odb
image-slice: $(BUILD)/rre_slice/reports/9_place.png
image-top: $(BUILD)/rre_top/reports/9_place.png
cts-slice: $(BUILD)/rre_slice/10_cts.odb
route-slice: $(BUILD)/rre_slice/11_route.odb
final-slice: $(BUILD)/rre_slice/12_final.gds $(BUILD)/rre_slice/reports/12_final.png $(ABSTRACT_DIR)/rre_slice.lef
abstract-early-slice: $(ABSTRACT_EARLY_DIR)/rre_slice.lef
cts-top: $(BUILD)/rre_top/10_cts.odb
route-top: $(BUILD)/rre_top/11_route.odb
final-top: $(BUILD)/rre_top/12_final.gds $(BUILD)/rre_top/reports/12_final.png

# Worst paths of a placed level by unit, for the records
$(BUILD)/%/reports/9_place_units.txt: $(BUILD)/%/9_place.odb flow/path_units.tcl
	@env $(call flow_env,$*) INPUT=$< OUTPUT=$@ PATH_COUNT=20 \
	  $(OPENROAD) -exit -no_init -no_splash flow/path_units.tcl > $(BUILD)/$*/logs/9_place_units.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/9_place_units.log; exit 1; }
	@cat $@
