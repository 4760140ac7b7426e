# Hand-off to chip integration: views of each stepping, the layer compare and the spare map

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: handoff check-handoff-bad compare compare-bad spare-map

# Where a stepping's level lies: each later stepping is built beside A with
# its letter as a suffix, and each is signed off under its own name. With
# GRADE=1g the grade is the one stepping: its levels keep their names in
# the grade's build, and their sign-off runs, beside the steppings' in
# build/signoff, take the grade as a suffix (rre_slice_1g).
ifeq ($(GRADE),)
HANDOFF_STEPPINGS := a $(ECO_STEPPINGS)
handoff_dir = $(call level_dir,$(1),$(2))
SIGNOFF_RUNS ?= $(BUILD)/signoff
else
HANDOFF_STEPPINGS := $(GRADE)
handoff_dir = $(BUILD)/$(1)
SIGNOFF_RUNS ?= build/signoff
endif
STEPPINGS ?= $(HANDOFF_STEPPINGS)
stepping_letter = $(subst a,A,$(subst b,B,$(subst c,C,$(subst g,G,$(1)))))
handoff_level = $(firstword $(subst -, ,$*))
handoff_stepping = $(lastword $(subst -, ,$*))
handoff_db = $(call handoff_dir,$(handoff_level),$(handoff_stepping))
handoff_name = $(handoff_level)$(if $(filter-out a,$(handoff_stepping)),_$(handoff_stepping))
handoff_signoff = $(SIGNOFF_RUNS)/$(handoff_name)
handoff_out = $(HANDOFF)/$(handoff_stepping)/$(handoff_level)
handoff_log = $(HANDOFF_LOGS)/$(handoff_stepping)/$(handoff_level)

# Liberty of a level at one corner: the kit's, the SRAM model and, at the
# top, the slice's own hand-off view of the same stepping
handoff_libs_rre_slice = $(LIBS_$(1)) $(rre_slice_MACRO_LIBS_$(1))
handoff_libs_rre_top = $(LIBS_$(1)) $(LIB_DIR)/fakeregfile_64x64.lib $(HANDOFF)/$(2)/rre_slice/rre_slice_$(1).lib
handoff_libs = LIBS_SS="$(call handoff_libs_$(handoff_level),SS,$(handoff_stepping))" \
  LIBS_TT="$(call handoff_libs_$(handoff_level),TT,$(handoff_stepping))" \
  LIBS_FF="$(call handoff_libs_$(handoff_level),FF,$(handoff_stepping))"

HANDOFF_TARGETS := $(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(LEVELS),handoff-$(level)-$(stepping)))
.PHONY: $(HANDOFF_TARGETS) $(foreach stepping,$(HANDOFF_STEPPINGS),handoff-$(stepping) check-handoff-$(stepping))
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval handoff-rre_top-$(stepping): handoff-rre_slice-$(stepping)))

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
	  env $(call flow_env,$(handoff_level)) $(handoff_libs) MODE=$$mode STEPPING=$(call stepping_letter,$(handoff_stepping)) \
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
# OpenROAD, netlist, parasitics and SDC in OpenSTA, every mode at every
# corner. $(1) views, $(2) work folder, $(3) levels if not all
handoff_check = $(PYTHON_KLAYOUT) checks/handoff_check.py --tech-lef $(TECH_LEF) \
  $(foreach corner,$(HANDOFF_CORNERS),--libs $(corner)="$(LIBS_$(corner))") \
  $(foreach corner,$(HANDOFF_CORNERS),--macros rre_slice:$(corner)="$(rre_slice_MACRO_LIBS_$(corner))") \
  $(foreach corner,$(HANDOFF_CORNERS),--macros rre_top:$(corner)="$(LIB_DIR)/fakeregfile_64x64.lib $(1)/rre_slice/rre_slice_$(corner).lib") \
  --work $(2) $(1) $(or $(3),$(LEVELS))

# handoff-a, handoff-b, handoff-c and, with GRADE=1g, handoff-1g write a
# stepping's views and check them, and check-handoff-a and the like check
# the views as they stand.
$(addprefix handoff-,$(HANDOFF_STEPPINGS)): handoff-%: handoff-rre_top-%
	@echo "== check the views in $(HANDOFF)/$*"
	@$(call handoff_check,$(HANDOFF)/$*,$(HANDOFF_LOGS)/$*/check)
$(addprefix check-handoff-,$(HANDOFF_STEPPINGS)): check-handoff-%: checks/handoff_check.py
	@echo "== check the views in $(HANDOFF)/$*"
	@$(call handoff_check,$(HANDOFF)/$*,$(HANDOFF_LOGS)/$*/check)

handoff: $(foreach stepping,$(STEPPINGS),handoff-$(stepping))

# The check must fail on a copy of A's views (the grade's with GRADE=1g)
# that lacks the slice's TT Liberty, and on a copy whose shift SDC takes its
# driving cell from the SS library by name. Only a shift session at TT or FF
# sees the second, since that library is loaded at SS alone.
HANDOFF_BAD := $(BUILD)/handoff_bad
HANDOFF_BAD_FROM := $(firstword $(HANDOFF_STEPPINGS))
SS_DRIVER_LIBRARY := asap7sc7p5t_INVBUF_RVT_SS_nldm_211120
check-handoff-bad: checks/handoff_check.py
	test -d $(HANDOFF)/$(HANDOFF_BAD_FROM) || { echo "no views under $(HANDOFF)/$(HANDOFF_BAD_FROM): run make handoff-$(HANDOFF_BAD_FROM) first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp -al $(HANDOFF)/$(HANDOFF_BAD_FROM) $(HANDOFF_BAD)/$(HANDOFF_BAD_FROM)
	rm $(HANDOFF_BAD)/$(HANDOFF_BAD_FROM)/rre_slice/rre_slice_TT.lib
	@if $(call handoff_check,$(HANDOFF_BAD)/$(HANDOFF_BAD_FROM),$(HANDOFF_BAD)/check) > $(HANDOFF_BAD)/check.log 2>&1; then \
	  echo "handoff_check passed views without the slice's TT Liberty"; exit 1; fi
	grep "FAIL" $(HANDOFF_BAD)/check.log
	grep -q "FAIL missing rre_slice/rre_slice_TT.lib" $(HANDOFF_BAD)/check.log
	echo "handoff_check fails on the copy without a view as it should"

	cp -al $(HANDOFF)/$(HANDOFF_BAD_FROM) $(HANDOFF_BAD)/shift_ss
	rm $(HANDOFF_BAD)/shift_ss/rre_slice/rre_slice_shift.sdc
	sed 's/^set_driving_cell -lib_cell /set_driving_cell -library $(SS_DRIVER_LIBRARY) -lib_cell /' \
	  $(HANDOFF)/$(HANDOFF_BAD_FROM)/rre_slice/rre_slice_shift.sdc > $(HANDOFF_BAD)/shift_ss/rre_slice/rre_slice_shift.sdc
	grep -q "^set_driving_cell -library $(SS_DRIVER_LIBRARY) " $(HANDOFF_BAD)/shift_ss/rre_slice/rre_slice_shift.sdc
	@if $(call handoff_check,$(HANDOFF_BAD)/shift_ss,$(HANDOFF_BAD)/shift_ss_check,rre_slice) \
	  > $(HANDOFF_BAD)/shift_ss.log 2>&1; then \
	  echo "handoff_check passed a shift SDC that reads only at SS"; exit 1; fi
	grep "FAIL\|OpenSTA" $(HANDOFF_BAD)/shift_ss.log
	grep -q "FAIL rre_slice: shift mode at FF" $(HANDOFF_BAD)/shift_ss.log
	grep -q "rre_slice_func.sdc .* at SS, TT, FF, no warning" $(HANDOFF_BAD)/shift_ss.log
	echo "handoff_check fails on the shift SDC at FF as it should"

# Layer compare of each later stepping against the one it was made from, at
# each level: A against B (compare) and B against C (compare-c). The report
# of each goes to the compare folder.
COMPARE := $(BUILD)/compare
compare_names = $(call stepping_letter,$(ECO_FROM_$(1))),$(call stepping_letter,$(1))
.PHONY: compare-c compare-c-bad $(addprefix compare-,$(LEVELS)) $(addprefix compare-c-,$(LEVELS)) compare-top-own compare-top-own-c
compare: $(addprefix compare-,$(LEVELS)) compare-top-own
compare-c: $(addprefix compare-c-,$(LEVELS)) compare-top-own-c

# $(1) stepping, $(2) level, $(3) report
define compare_level
	@mkdir -p $(COMPARE)
	@echo "== compare $(2), $(call stepping_letter,$(ECO_FROM_$(1))) against $(call stepping_letter,$(1))"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --names $(call compare_names,$(1)) \
	  $(call level_dir,$(2),$(ECO_FROM_$(1)))/12_final.gds $(call level_dir,$(2),$(1))/12_final.gds \
	  > $(3) 2>&1; status=$$?; grep "^gds_compare" $(3); exit $$status
endef
$(addprefix compare-,$(LEVELS)): compare-%: checks/gds_compare.py
	$(call compare_level,b,$*,$(COMPARE)/$*.txt)
$(addprefix compare-c-,$(LEVELS)): compare-c-%: checks/gds_compare.py
	$(call compare_level,c,$*,$(COMPARE)/$*_c.txt)

# The top without its slices: each stepping keeps A's top layout on every
# layer, and the slices stand where they did.
define compare_top_own
	@mkdir -p $(COMPARE)
	@echo "== compare rre_top outside its slices, $(call stepping_letter,$(TOP_FROM_$(1))) against $(call stepping_letter,$(1))"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --names $(call stepping_letter,$(TOP_FROM_$(1))),$(call stepping_letter,$(1)) --leave-out rre_slice \
	  $(call level_dir,rre_top,$(TOP_FROM_$(1)))/12_final.gds $(call level_dir,rre_top,$(1))/12_final.gds \
	  > $(2) 2>&1; status=$$?; grep "^gds_compare" $(2); exit $$status
endef
compare-top-own: checks/gds_compare.py
	$(call compare_top_own,b,$(COMPARE)/rre_top_own.txt)
compare-top-own-c: checks/gds_compare.py
	$(call compare_top_own,c,$(COMPARE)/rre_top_own_c.txt)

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

# C's slice against itself must pass, and B's slice against a copy of C's
# with one cell moved by a site must fail, although its wiring differs too.
SLICE_B_GDS = $(call level_dir,rre_slice,b)/12_final.gds
SLICE_C_GDS = $(call level_dir,rre_slice,c)/12_final.gds
compare-c-bad: checks/gds_compare.py checks/gds_break.py
	@mkdir -p $(COMPARE)
	$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --names C,C $(SLICE_C_GDS) $(SLICE_C_GDS) \
	  > $(COMPARE)/rre_slice_c_self.txt 2>&1 || { cat $(COMPARE)/rre_slice_c_self.txt; exit 1; }
	tail -n 2 $(COMPARE)/rre_slice_c_self.txt
	$(PYTHON_KLAYOUT) checks/gds_break.py $(SLICE_C_GDS) $(COMPARE)/rre_slice_c_moved.gds
	if $(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --names B,C $(SLICE_B_GDS) \
	  $(COMPARE)/rre_slice_c_moved.gds > $(COMPARE)/rre_slice_c_moved.txt 2>&1; then \
	  echo "gds_compare passed a C slice with a moved cell"; exit 1; fi
	grep "FAIL front-end" $(COMPARE)/rre_slice_c_moved.txt
	rm -f $(COMPARE)/rre_slice_c_moved.gds
	echo "gds_compare fails on the moved cell in C as it should"

# Spare map of each level, written into doc/ for the next stepping. Each
# ECO's list names only the spares that it took, so a stepping's map reads
# the lists of every stepping since A. Hold buffers are left out of the
# covered logic as well: like the buffers in SPARE_SKIP they come from
# repair, which an ECO never patches, but hold repair runs after the spare
# stage, so its list lacks them. C's slice, built anew, takes no list of
# B's unless C_METAL_ECO gives the metal-only C.
SPARE_MAP_STEPPING ?= b
SPARE_FROM_b := a
SPARE_FROM_c = $(if $(C_METAL_ECO),b,a)
eco_chain = $(if $(filter-out a,$(1)),$(call eco_chain,$(SPARE_FROM_$(1))) $(1))
spare_map_list = $(call level_dir,$(1),$(2))/eco_spares.csv
spare_map_lists = $(foreach stepping,$(call eco_chain,$(SPARE_MAP_STEPPING)),\
  $(if $(wildcard $(call spare_map_list,$(1),$(stepping))),$(call stepping_letter,$(stepping))=$(call spare_map_list,$(1),$(stepping))))
.PHONY: $(addprefix spare-map-,$(LEVELS))
spare-map: $(addprefix spare-map-,$(LEVELS))
ifeq ($(GRADE),)
$(addprefix spare-map-,$(LEVELS)): spare-map-%: checks/spare_map.py
	env $(call spare_env,$*) SPARE_SKIP="$($*_SPARE_SKIP)|hold[0-9]+" SPARE_STEPPING=$(call stepping_letter,$(SPARE_MAP_STEPPING)) \
	  $(OPENROAD) -python -exit -no_splash checks/spare_map.py $(call level_dir,$*,$(SPARE_MAP_STEPPING))/12_final.odb \
	  doc/$*_spares.csv $(call spare_map_lists,$*)
else
# The grade's map, of its final layout with no ECO yet (doc/rre_slice_1g_spares.csv)
$(addprefix spare-map-,$(LEVELS)): spare-map-%: checks/spare_map.py
	env $(call spare_env,$*) SPARE_SKIP="$($*_SPARE_SKIP)|hold[0-9]+" SPARE_STEPPING=$(call stepping_letter,$(GRADE)) \
	  $(OPENROAD) -python -exit -no_splash checks/spare_map.py $(BUILD)/$*/12_final.odb doc/$*_$(GRADE)_spares.csv
endif
