# Checks of the placed levels that the sign-off command does not make

# Spare cells: every type within the specification's 15 um, along x plus
# y, of the covered logic. The second run must fail on a copy with a hole
# in the NAND2 spares.
SPARE_REACH_UM := 15
# Hold buffers from the tree and routing stages are no covered logic either,
# like the placement's repair buffers, since an ECO never patches them.
spare_env = SPARE_LOGIC="$($(1)_SPARE_LOGIC)" SPARE_SKIP="$($(1)_SPARE_SKIP)|hold[0-9]+" SPARE_CELLS="$($(1)_SPARE_CELLS)" \
  SPARE_REACH_UM=$(SPARE_REACH_UM)

.PHONY: check-spares-slice check-spares-top
check-spares-slice: SPARE_LEVEL = rre_slice
check-spares-slice: $(BUILD)/rre_slice/9_place.odb
check-spares-top: SPARE_LEVEL = rre_top
check-spares-top: $(BUILD)/rre_top/9_place.odb

check-spares-slice check-spares-top: checks/spare_distance.py checks/spare_break.py
	@mkdir -p $(BUILD)/$(SPARE_LEVEL)/reports $(BUILD)/$(SPARE_LEVEL)/logs
	@env $(call spare_env,$(SPARE_LEVEL)) $(OPENROAD) -python -exit -no_splash checks/spare_distance.py $(BUILD)/$(SPARE_LEVEL)/9_place.odb \
	  > $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance.txt 2>&1 \
	  || { cat $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance.txt; exit 1; }
	@grep -v ORD-0039 $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance.txt
	@env $(call spare_env,$(SPARE_LEVEL)) $(OPENROAD) -python -exit -no_splash checks/spare_break.py $(BUILD)/$(SPARE_LEVEL)/9_place.odb $(BUILD)/$(SPARE_LEVEL)/spare_bad.odb \
	  > $(BUILD)/$(SPARE_LEVEL)/logs/spare_break.log 2>&1 \
	  || { cat $(BUILD)/$(SPARE_LEVEL)/logs/spare_break.log; exit 1; }
	@if env $(call spare_env,$(SPARE_LEVEL)) $(OPENROAD) -python -exit -no_splash checks/spare_distance.py \
	  $(BUILD)/$(SPARE_LEVEL)/spare_bad.odb > $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance_bad.txt 2>&1; then \
	  echo "spare check passed a copy with a hole in the NAND2 spares"; exit 1; fi
	@grep -q "FAIL nand2 is" $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance_bad.txt \
	  || { cat $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance_bad.txt; echo "spare check failed the damaged copy for another reason"; exit 1; }
	@grep "FAIL" $(BUILD)/$(SPARE_LEVEL)/reports/spare_distance_bad.txt
	@echo "spare check fails on the damaged copy as it should"
	@rm -f $(BUILD)/$(SPARE_LEVEL)/spare_bad.odb
