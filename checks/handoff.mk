# Hand-off to chip integration: the layer compare of the two steppings and the spare map

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
KIT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: compare compare-bad spare-map

# Layer compare of A and B at each level; the report of each goes to the compare folder.
COMPARE := $(BUILD)/compare
.PHONY: $(addprefix compare-,$(LEVELS))
compare: $(addprefix compare-,$(LEVELS))
$(addprefix compare-,$(LEVELS)): compare-%: checks/gds_compare.py
	@mkdir -p $(COMPARE)
	@echo "== compare $*, A against B"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) $(BUILD)/$*/12_final.gds $(BUILD)/$*_b/12_final.gds \
	  > $(COMPARE)/$*.txt 2>&1; status=$$?; grep "^gds_compare" $(COMPARE)/$*.txt; exit $$status

# A's slice against itself must pass, and against a copy with one cell moved by a site must fail.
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
