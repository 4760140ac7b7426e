# Hand-off to chip integration: views of both steppings, the layer compare and the spare map

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
STEPPINGS ?= a b
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: handoff check-handoff-bad compare compare-bad spare-map

# Where a stepping's level lies: B is built beside A with the suffix _b,
# and each is signed off under its own name.
handoff_level = $(firstword $(subst -, ,$*))
handoff_stepping = $(lastword $(subst -, ,$*))
handoff_name = $(handoff_level)$(if $(filter b,$(handoff_stepping)),_b)
handoff_db = $(BUILD)/$(handoff_name)
handoff_signoff = $(BUILD)/signoff/$(handoff_name)
handoff_out = $(HANDOFF)/$(handoff_stepping)/$(handoff_level)
handoff_log = $(HANDOFF_LOGS)/$(handoff_stepping)/$(handoff_level)

# Liberty of a level at one corner: the kit's, the SRAM model and, at the
# top, the slice's own hand-off view of the same stepping
handoff_libs_rre_slice = $(LIBS_$(1)) $(rre_slice_MACRO_LIBS_$(1))
handoff_libs_rre_top = $(LIBS_$(1)) $(LIB_DIR)/fakeregfile_64x64.lib $(HANDOFF)/$(2)/rre_slice/rre_slice_$(1).lib
handoff_libs = LIBS_SS="$(call handoff_libs_$(handoff_level),SS,$(handoff_stepping))" \
  LIBS_TT="$(call handoff_libs_$(handoff_level),TT,$(handoff_stepping))" \
  LIBS_FF="$(call handoff_libs_$(handoff_level),FF,$(handoff_stepping))"

HANDOFF_TARGETS := $(foreach stepping,a b,$(foreach level,$(LEVELS),handoff-$(level)-$(stepping)))
.PHONY: $(HANDOFF_TARGETS) $(foreach stepping,a b,handoff-$(stepping) check-handoff-$(stepping))
handoff-rre_top-a: handoff-rre_slice-a
handoff-rre_top-b: handoff-rre_slice-b

# GDS from the final stage, the netlist, parasitics and layout that sign-off
# judged, and from that layout the LEF, a Liberty view a corner and an SDC a mode
$(HANDOFF_TARGETS): handoff-%: checks/sdc_flatten.tcl checks/handoff_views.tcl flow/views.tcl
	@echo "== handoff $(handoff_level), $(handoff_stepping) stepping"
	@for file in $(handoff_db)/12_final.gds $(handoff_signoff)/layout/final.odb $(handoff_signoff)/layout/final.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_signoff)/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "handoff: $(handoff_level), $(handoff_stepping) stepping, has no $$file"; exit 1; }; \
	done
	@rm -rf $(handoff_out) $(handoff_log)
	@mkdir -p $(handoff_out) $(handoff_log)
	@cp $(handoff_db)/12_final.gds $(handoff_out)/$(handoff_level).gds
	@cp $(handoff_signoff)/layout/final.v $(handoff_out)/$(handoff_level).v
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(handoff_signoff)/parasitics/$$corner.spef $(handoff_out)/$(handoff_level)_$$corner.spef; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  env $(call flow_env,$(handoff_level)) $(handoff_libs) CORNER=$$corner VIEW_DIR=$(handoff_out) \
	    VIEW_SPEF=$(handoff_signoff)/parasitics/$$corner.spef INPUT=$(handoff_signoff)/layout/final.odb \
	    $(OPENROAD) -exit -no_init -no_splash checks/handoff_views.tcl > $(handoff_log)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(handoff_log)/views_$$corner.log; exit 1; }; \
	  if grep "WARNING STA-16" $(handoff_log)/views_$$corner.log | head -5 | grep .; then \
	    echo "handoff: parasitics that match no net of the layout, $(handoff_log)/views_$$corner.log"; exit 1; fi; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  env $(call flow_env,$(handoff_level)) $(handoff_libs) MODE=$$mode STEPPING=$(if $(filter b,$(handoff_stepping)),B,A) \
	    MODE_SDC=$(SDC_DIR)/$(handoff_level)_$$mode.sdc INPUT=$(handoff_signoff)/layout/final.odb \
	    $(foreach corner,$(HANDOFF_CORNERS),SPEF_$(corner)=$(handoff_signoff)/parasitics/$(corner).spef) \
	    OUTPUT=$(handoff_out)/$(handoff_level)_$$mode.sdc \
	    $(OPENROAD) -exit -no_init -no_splash checks/sdc_flatten.tcl > $(handoff_log)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(handoff_log)/sdc_$$mode.log; rm -f $(handoff_out)/$(handoff_level)_$$mode.sdc; exit 1; }; \
	  if grep "WARNING STA-16" $(handoff_log)/sdc_$$mode.log | head -5 | grep .; then \
	    echo "handoff: parasitics that match no net of the layout, $(handoff_log)/sdc_$$mode.log"; exit 1; fi; \
	done
	@ls $(handoff_out)

# Each view present and read back: GDS in KLayout, LEF and Liberty in
# OpenROAD, netlist, parasitics and SDC in OpenSTA. $(1) views, $(2) work folder
handoff_check = $(PYTHON_KLAYOUT) checks/handoff_check.py --tech-lef $(TECH_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner)="$(LIBS_$(corner))") \
  $(foreach corner,$(HANDOFF_CORNERS),--macros rre_slice:$(corner)="$(rre_slice_MACRO_LIBS_$(corner))") \
  $(foreach corner,$(HANDOFF_CORNERS),--macros rre_top:$(corner)="$(LIB_DIR)/fakeregfile_64x64.lib $(1)/rre_slice/rre_slice_$(corner).lib") \
  --work $(2) $(1) $(LEVELS)

# handoff-a and handoff-b write a stepping's views and check them, and
# check-handoff-a and check-handoff-b check the views as they stand.
handoff-a: handoff-rre_top-a
	@echo "== check the views in $(HANDOFF)/a"
	@$(call handoff_check,$(HANDOFF)/a,$(HANDOFF_LOGS)/a/check)
handoff-b: handoff-rre_top-b
	@echo "== check the views in $(HANDOFF)/b"
	@$(call handoff_check,$(HANDOFF)/b,$(HANDOFF_LOGS)/b/check)
check-handoff-a check-handoff-b: check-handoff-%: checks/handoff_check.py
	@echo "== check the views in $(HANDOFF)/$*"
	@$(call handoff_check,$(HANDOFF)/$*,$(HANDOFF_LOGS)/$*/check)

handoff: $(foreach stepping,$(STEPPINGS),handoff-$(stepping))

# The check must fail on a copy of A's views that lacks the slice's TT Liberty.
HANDOFF_BAD := $(BUILD)/handoff_bad
check-handoff-bad: checks/handoff_check.py
	test -d $(HANDOFF)/a || { echo "no views under $(HANDOFF)/a: run make handoff-a first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF)/a $(HANDOFF_BAD)/a
	rm $(HANDOFF_BAD)/a/rre_slice/rre_slice_TT.lib
	@if $(call handoff_check,$(HANDOFF_BAD)/a,$(HANDOFF_BAD)/check) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "handoff_check passed views without the slice's TT Liberty"; exit 1; fi
	grep "FAIL" $(HANDOFF_BAD)/check.log
	grep -q "FAIL missing rre_slice/rre_slice_TT.lib" $(HANDOFF_BAD)/check.log
	echo "handoff_check fails on the copy without a view as it should"

# Layer compare of A and B at each level; the report of each goes to the compare folder.
COMPARE := $(BUILD)/compare
.PHONY: $(addprefix compare-,$(LEVELS)) compare-top-own
compare: $(addprefix compare-,$(LEVELS)) compare-top-own
$(addprefix compare-,$(LEVELS)): compare-%: checks/gds_compare.py
	@mkdir -p $(COMPARE)
	@echo "== compare $*, A against B"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) $(BUILD)/$*/12_final.gds $(BUILD)/$*_b/12_final.gds \
	  > $(COMPARE)/$*.txt 2>&1; status=$$?; grep "^gds_compare" $(COMPARE)/$*.txt; exit $$status

# The top without its slices: B keeps A's own layout on every layer, and the
# slices stand where they did.
compare-top-own: checks/gds_compare.py
	@mkdir -p $(COMPARE)
	@echo "== compare rre_top outside its slices, A against B"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --leave-out rre_slice \
	  $(BUILD)/rre_top/12_final.gds $(BUILD)/rre_top_b/12_final.gds \
	  > $(COMPARE)/rre_top_own.txt 2>&1; status=$$?; grep "^gds_compare" $(COMPARE)/rre_top_own.txt; exit $$status

# A's slice against itself must pass, and against a copy with one cell moved
# by a site must fail. Without its slices, A's top must fail against a copy
# with one of the top's own V1 vias moved by a site.
compare-bad: checks/gds_compare.py checks/gds_break.py
	@mkdir -p $(COMPARE)
	$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) $(BUILD)/rre_slice/12_final.gds \
	  $(BUILD)/rre_slice/12_final.gds > $(COMPARE)/rre_slice_self.txt 2>&1 || { cat $(COMPARE)/rre_slice_self.txt; exit 1; }
	tail -n 2 $(COMPARE)/rre_slice_self.txt
	$(PYTHON_KLAYOUT) checks/gds_break.py $(BUILD)/rre_slice/12_final.gds $(COMPARE)/rre_slice_moved.gds
	if $(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) $(BUILD)/rre_slice/12_final.gds \
	  $(COMPARE)/rre_slice_moved.gds > $(COMPARE)/rre_slice_moved.txt 2>&1; then \
	  echo "gds_compare passed a slice with a moved cell"; exit 1; fi
	grep "FAIL front-end" $(COMPARE)/rre_slice_moved.txt
	rm -f $(COMPARE)/rre_slice_moved.gds
	echo "gds_compare fails on the moved cell as it should"
	$(PYTHON_KLAYOUT) checks/gds_break.py $(BUILD)/rre_top/12_final.gds $(COMPARE)/rre_top_via.gds VIA_VIA12
	if $(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --leave-out rre_slice $(BUILD)/rre_top/12_final.gds \
	  $(COMPARE)/rre_top_via.gds > $(COMPARE)/rre_top_via.txt 2>&1; then \
	  echo "gds_compare passed a top with one of its own vias moved"; exit 1; fi
	grep "FAIL interconnect V1" $(COMPARE)/rre_top_via.txt
	rm -f $(COMPARE)/rre_top_via.gds
	echo "gds_compare fails on the top's moved via as it should"

# Spare map of each level, written into doc/ for the next stepping. B's
# map reads which spares its ECO took. Hold buffers are left out of the
# covered logic as well: like the buffers in SPARE_SKIP they come from
# repair, which an ECO never patches, but hold repair runs after the spare
# stage, so its list lacks them.
SPARE_MAP_STEPPING ?= b
spare_map_name = $(1)$(if $(filter b,$(SPARE_MAP_STEPPING)),_b)
.PHONY: $(addprefix spare-map-,$(LEVELS))
spare-map: $(addprefix spare-map-,$(LEVELS))
$(addprefix spare-map-,$(LEVELS)): spare-map-%: checks/spare_map.py
	env $(call spare_env,$*) SPARE_SKIP="$($*_SPARE_SKIP)|hold[0-9]+" SPARE_STEPPING=$(if $(filter b,$(SPARE_MAP_STEPPING)),B,A) \
	  $(OPENROAD) -python -exit -no_splash checks/spare_map.py $(BUILD)/$(call spare_map_name,$*)/12_final.odb \
	  doc/$*_spares.csv $(wildcard $(BUILD)/$(call spare_map_name,$*)/eco_spares.csv)
