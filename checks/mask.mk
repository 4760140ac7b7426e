# The hand-off GDS as a mask shop reads it: drawing metal under every pin,
# every join between levels on drawing metal, no cell or shape twice; and
# each level's GDS against release 1.1's, which streamed the same final
# databases with that release's stream step. With GRADE=1g the checks run
# on the grade's two levels in its own build.

MASK := $(BUILD)/mask
MASK_LEVELS := $(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(LEVELS),$(notdir $(call handoff_dir,$(level),$(stepping)))))
mask_gds = $(BUILD)/$(1)/12_final.gds
mask_blocks = $(if $(filter rre_top%,$(1)),--block rre_slice)
MASK_KIT = $(addprefix --kit ,$(CELL_GDS))
mask_design = $(if $(filter rre_top%,$(1)),rre_top,rre_slice)

.PHONY: check-drc-joins check-pins check-pins-bad compare-1.1 gds-1.1 digests check-digests $(addprefix check-pins-,$(MASK_LEVELS)) $(addprefix compare-1.1-,$(MASK_LEVELS))

check-pins: $(addprefix check-pins-,$(MASK_LEVELS))
$(addprefix check-pins-,$(MASK_LEVELS)): check-pins-%: checks/gds_pins.py
	@mkdir -p $(MASK)
	@echo "== pins of $*"
	@$(PYTHON_KLAYOUT) checks/gds_pins.py $(MASK_KIT) $(call mask_blocks,$*) $(call mask_gds,$*) > $(MASK)/pins_$*.txt 2>&1; \
	  status=$$?; cat $(MASK)/pins_$*.txt; exit $$status

# Release 1.1's GDS, streamed again from this build's final databases by
# that release's stream step, taken from its commit. The slices' pins are
# on the pin datatype alone there, and the top holds the slice's kit and
# via cells twice.
RELEASE_1.1_FLOW := 8e7e60f
GDS_1.1 := $(MASK)/gds_1.1
$(GDS_1.1)/stream_gds.py:
	@mkdir -p $(@D)
	git show $(RELEASE_1.1_FLOW):flow/stream_gds.py > $@.new
	mv $@.new $@
$(foreach level,$(MASK_LEVELS),$(eval $(call stream_rules,$(GDS_1.1)/$(level)/12_final.gds,$(BUILD)/$(level)/12_final.def,$(call mask_design,$(level)),$(if $(filter rre_top%,$(level)),$(rre_top_MACRO_LEFS),$(rre_slice_MACRO_LEFS)),$(if $(filter rre_top%,$(level)),$(GDS_1.1)/$(subst top,slice,$(level))/12_final.gds),$(GDS_1.1)/stream_gds.py)))
gds-1.1: $(foreach level,$(MASK_LEVELS),$(GDS_1.1)/$(level)/12_final.gds)

# On release 1.1's top the count must fail: the slices' pins joined to the
# top's wires through the pin shape alone (design review LT26), the top's
# own pins bare, and the slice's cells twice (LT24).
check-pins-bad: checks/gds_pins.py $(GDS_1.1)/rre_top/12_final.gds
	@mkdir -p $(MASK)
	if $(PYTHON_KLAYOUT) checks/gds_pins.py $(MASK_KIT) --block rre_slice $(GDS_1.1)/rre_top/12_final.gds \
	  > $(MASK)/pins_1.1_rre_top.txt 2>&1; then \
	  cat $(MASK)/pins_1.1_rre_top.txt; echo "gds_pins passed release 1.1's top"; exit 1; fi
	cat $(MASK)/pins_1.1_rre_top.txt
	grep -q "FAIL .* joins of rre_top's M4 wires to rre_slice only through the pin shape" $(MASK)/pins_1.1_rre_top.txt
	grep -q "FAIL .* shapes twice in" $(MASK)/pins_1.1_rre_top.txt
	echo "gds_pins fails on release 1.1's top as it should"

# Two windows of the top that sign-off's default draw checks, x5y8 and x9y8,
# where the top's M5 wires end 17 to 24 nm short of the slices' own and
# meet them through the slices' pin shapes. With the pins on the drawing
# datatype the deck must pass them at every stepping, and on release 1.1's
# top, whose pins are on the pin datatype alone, it must flag M5.S.2 there.
DRC_JOINS_WINDOWS := x5y8,x9y8
DRC_JOINS := $(CHECKS_DIR)/drc_joins
check-drc-joins: checks/drc_cover.py $(GDS_1.1)/rre_top/12_final.gds
	rm -rf $(DRC_JOINS)
	mkdir -p $(DRC_JOINS)
	for level in rre_top rre_top_b rre_top_c; do \
	  $(PYTHON_KLAYOUT) checks/drc_cover.py --deck $(DRC_DECK) --work $(DRC_JOINS)/$$level --windows $(DRC_JOINS_WINDOWS) \
	    $(BUILD)/$$level/12_final.gds $(BUILD)/signoff/$$level > $(DRC_JOINS)/$$level.txt 2>&1 \
	    || { cat $(DRC_JOINS)/$$level.txt; exit 1; }; \
	  grep "^drc_cover" $(DRC_JOINS)/$$level.txt; \
	  if grep -q "M5.S.2" $(DRC_JOINS)/$$level.txt; then echo "M5.S.2 in $$level"; exit 1; fi; \
	done
	if $(PYTHON_KLAYOUT) checks/drc_cover.py --deck $(DRC_DECK) --work $(DRC_JOINS)/rre_top_1.1 --windows $(DRC_JOINS_WINDOWS) \
	  $(GDS_1.1)/rre_top/12_final.gds $(BUILD)/signoff/rre_top > $(DRC_JOINS)/rre_top_1.1.txt 2>&1; then \
	  cat $(DRC_JOINS)/rre_top_1.1.txt; echo "drc_cover passed release 1.1's top at the pin joins"; exit 1; fi
	grep "M5.S.2" $(DRC_JOINS)/rre_top_1.1.txt
	echo "the deck passes the pin joins of every top, and flags release 1.1's as it should"

# DRC of the windows that the grade's sign-off draws leave, as
# check-drc-cover does at the steppings (make GRADE=1g check-drc-cover-1g).
# The runs keep sign-off's names (rre_slice_1g, seed draws drc-slice_1g-sN),
# and each level takes the stock rules of the other level's run as well.
# drc_cover.py finds the GDS among the run's inputs by its path from the
# top of the tree, so BUILD must stay at build/1g here.
ifneq ($(GRADE),)
DRC_COVER_GRADE_LEVELS := $(addsuffix _$(GRADE),$(LEVELS))
.PHONY: check-drc-cover-$(GRADE) check-drc-cover-bad-$(GRADE) $(addprefix check-drc-cover-,$(DRC_COVER_GRADE_LEVELS))
check-drc-cover-$(GRADE): $(addprefix check-drc-cover-,$(DRC_COVER_GRADE_LEVELS))
$(addprefix check-drc-cover-,$(DRC_COVER_GRADE_LEVELS)): check-drc-cover-%: checks/drc_cover.py checks/drc_windows.py
	@mkdir -p $(DRC_COVER_DIR)
	$(PYTHON_KLAYOUT) checks/drc_cover.py --deck $(DRC_DECK) --work $(DRC_COVER_DIR)/$* --jobs $(DRC_COVER_JOBS) \
	  --store $(DRC_COVER_DIR)/store \
	  $(foreach level,$(filter-out $*,$(DRC_COVER_GRADE_LEVELS)),--stock-from $(SIGNOFF_RUNS)/$(level)) \
	  $(BUILD)/$(patsubst %_$(GRADE),%,$*)/12_final.gds $(SIGNOFF_RUNS)/$* \
	  $(sort $(wildcard $(SIGNOFF_RUNS)/drc-$(patsubst rre_%,%,$*)-s*)) > $(DRC_COVER_DIR)/$*.txt 2>&1 \
	  || { cat $(DRC_COVER_DIR)/$*.txt; exit 1; }
	@cat $(DRC_COVER_DIR)/$*.txt

# The grade's slice with the bad inputs of check-drc-cover-bad
GRADE_SLICE_RUN := $(SIGNOFF_RUNS)/rre_slice_$(GRADE)
check-drc-cover-bad-$(GRADE): checks/drc_cover.py checks/drc_cover_break.py
	test -s $(GRADE_SLICE_RUN)/report.json || { echo "no sign-off run of rre_slice_$(GRADE)"; exit 1; }
	rm -rf $(DRC_COVER_BAD)
	mkdir -p $(DRC_COVER_BAD)/empty
	$(PYTHON_KLAYOUT) checks/drc_cover_break.py $(BUILD)/rre_slice/12_final.gds $(GRADE_SLICE_RUN) 1 0 \
	  $(DRC_COVER_BAD)/rre_slice.gds $(DRC_COVER_BAD)/signoff
	if $(PYTHON_KLAYOUT) checks/drc_cover.py --deck $(DRC_DECK) --work $(DRC_COVER_BAD)/work --windows x1y0 \
	  $(DRC_COVER_BAD)/rre_slice.gds $(DRC_COVER_BAD)/signoff > $(DRC_COVER_BAD)/boxes.txt 2>&1; then \
	  cat $(DRC_COVER_BAD)/boxes.txt; echo "drc_cover passed a window with M2 boxes 5 nm apart and a die without taps"; exit 1; fi
	grep "M2.S.1 in window x1y0" $(DRC_COVER_BAD)/boxes.txt
	grep "ACTIVE.LUP.1 in the whole die" $(DRC_COVER_BAD)/boxes.txt
	grep "FAIL .* markers in rules that sign-off does not take as stock" $(DRC_COVER_BAD)/boxes.txt
	if $(PYTHON_KLAYOUT) checks/drc_cover.py --deck $(DRC_DECK) --work $(DRC_COVER_BAD)/work \
	  $(BUILD)/rre_slice/12_final.gds $(DRC_COVER_BAD)/empty > $(DRC_COVER_BAD)/empty.txt 2>&1; then \
	  echo "drc_cover passed without a sign-off run"; exit 1; fi
	grep "FAIL cannot read" $(DRC_COVER_BAD)/empty.txt
	echo "drc_cover fails on both bad inputs of the grade's slice as it should"
endif

# Each level against release 1.1's: the same layout on every layer but for
# pin shapes added on their metal's drawing datatype; and the top without
# its slices the same way.
compare-1.1: $(addprefix compare-1.1-,$(MASK_LEVELS)) $(addprefix compare-1.1-own-,$(filter rre_top%,$(MASK_LEVELS)))
$(addprefix compare-1.1-,$(MASK_LEVELS)): compare-1.1-%: checks/gds_compare.py $(GDS_1.1)/%/12_final.gds
	@mkdir -p $(MASK)
	@echo "== compare $*, release 1.1 against this build"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --names 1.1,new --pins-to-drawing \
	  $(GDS_1.1)/$*/12_final.gds $(call mask_gds,$*) > $(MASK)/compare_1.1_$*.txt 2>&1; \
	  status=$$?; cat $(MASK)/compare_1.1_$*.txt; exit $$status
.PHONY: $(addprefix compare-1.1-own-,$(filter rre_top%,$(MASK_LEVELS)))
$(addprefix compare-1.1-own-,$(filter rre_top%,$(MASK_LEVELS))): compare-1.1-own-%: checks/gds_compare.py $(GDS_1.1)/%/12_final.gds
	@mkdir -p $(MASK)
	@echo "== compare $* outside its slices, release 1.1 against this build"
	@$(PYTHON_KLAYOUT) checks/gds_compare.py --layers $(KIT_LAYERS) --names 1.1,new --pins-to-drawing --leave-out rre_slice \
	  $(GDS_1.1)/$*/12_final.gds $(call mask_gds,$*) > $(MASK)/compare_1.1_own_$*.txt 2>&1; \
	  status=$$?; cat $(MASK)/compare_1.1_own_$*.txt; exit $$status

# SHA-256 of each level's final database, netlist, DEF and parasitics, for
# a compare with another build. The SPEF's header carries the date it was
# written, so that line is left out of its digest.
DIGESTS := $(MASK)/digests.txt
digests:
	@mkdir -p $(MASK)
	@for level in $(MASK_LEVELS); do \
	  for kind in odb v def; do \
	    file=$(BUILD)/$$level/12_final.$$kind; test -s $$file || { echo "no $$file"; exit 1; }; \
	    echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$level/12_final.$$kind"; \
	  done; \
	  file=$(BUILD)/$$level/12_final.spef; test -s $$file || { echo "no $$file"; exit 1; }; \
	  echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d' ' -f1)  $$level/12_final.spef"; \
	done > $(DIGESTS)
	@cat $(DIGESTS)

# The same files of release 1.1's flow, built from an empty folder, are
# listed in runs/release_1.1.sha256. The quarantine repair at bc09fbc
# rebuilt every level, so this holds only for a build of 5ea38fd or earlier
# and is no longer part of a release.
check-digests: digests
	@grep -v '^#' runs/release_1.1.sha256 | diff - $(DIGESTS) \
	  && echo "every final database, netlist, DEF and SPEF as in runs/release_1.1.sha256"

# SHA-256 of each level's GDS. Release 1.2's, from the build of
# release-4605d34, are in runs/release_1.2_gds.sha256, and hold for a build
# of 5ea38fd or earlier (before the quarantine repair).
GDS_DIGESTS := $(MASK)/gds_digests.txt
.PHONY: gds-digests check-gds-1.2
gds-digests:
	@mkdir -p $(MASK)
	@for level in $(MASK_LEVELS); do \
	  file=$(BUILD)/$$level/12_final.gds; test -s $$file || { echo "no $$file"; exit 1; }; \
	  echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$level/12_final.gds"; \
	done > $(GDS_DIGESTS)
	@cat $(GDS_DIGESTS)
check-gds-1.2: gds-digests
	@grep -v '^#' runs/release_1.2_gds.sha256 | diff - $(GDS_DIGESTS) \
	  && echo "every level's GDS as in runs/release_1.2_gds.sha256"
