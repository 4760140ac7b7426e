# Wanaka-RRE build, test and sign-off

# GRADE=1g builds the 1 GHz speed grade in a folder of its own, from the
# grade's RTL and constraints. The released levels build without it.
GRADE ?=
ifeq ($(GRADE),1g)
BUILD ?= build/1g
SDC_DIR ?= constraints/1g
GRADE_RTL_DIR := rtl/1g
endif
BUILD ?= build
SIGNOFF ?= signoff
LEVELS := rre_slice rre_top

.PHONY: all ci model pytest lint lint-1g bench early xcheck signoff handoff clean check-place-slice check-floorplan-slice

all: ci

include flow/flow.mk
include checks/checks.mk
include checks/own.mk
include eco/eco.mk

# protocol models, outside CI
model:
	$(MAKE) -C murphi all

pytest:
	python3 -m pytest -q tests

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rre_top \
	  rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(wildcard rtl/*.sv)) sim/*.sv

# the 1 GHz grade's RTL: its own copies in place of A's
lint-1g:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rre_top \
	  $(foreach file,rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(wildcard rtl/*.sv)),$(or $(wildcard rtl/1g/$(notdir $(file))),$(file))) sim/*.sv

# sign-off groups that need only the sources, both levels side by side
BENCH_GROUPS ?= lock,design,bench,coverage,mutants
BENCH_LEVELS := rre_slice rre_top rre_slice_1g rre_top_1g
bench:
	mkdir -p $(BUILD)/signoff
	for level in $(BENCH_LEVELS); do \
	  ( $(SIGNOFF) run signoff/$$level.toml --only $(BENCH_GROUPS) --out $(BUILD)/signoff/$$level.bench \
	      > $(BUILD)/signoff/$$level.bench.log 2>&1; echo $$? > $(BUILD)/signoff/$$level.bench.rc ) & \
	done; wait
	status=0; for level in $(BENCH_LEVELS); do \
	  cat $(BUILD)/signoff/$$level.bench.log; \
	  test "$$(cat $(BUILD)/signoff/$$level.bench.rc)" = 0 || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)/*

# floorplan and scan targets of the placed slice; the second run must fail on a damaged copy
check-floorplan-slice: $(BUILD)/rre_slice/9_place.odb
	openroad -python -exit -no_splash checks/floorplan_check.py rre_slice $< > $(BUILD)/rre_slice/reports/floorplan_check.txt 2>&1 \
	  || { cat $(BUILD)/rre_slice/reports/floorplan_check.txt; exit 1; }
	grep -v "ORD-0039" $(BUILD)/rre_slice/reports/floorplan_check.txt
	openroad -python -exit -no_splash checks/floorplan_break.py $< $(BUILD)/rre_slice/floorplan_bad.odb > /dev/null 2>&1
	if openroad -python -exit -no_splash checks/floorplan_check.py rre_slice $(BUILD)/rre_slice/floorplan_bad.odb > $(BUILD)/rre_slice/reports/floorplan_check_bad.txt 2>&1; then \
	  echo "floorplan check passed a damaged floorplan"; exit 1; fi
	grep -q "west pins out of order" $(BUILD)/rre_slice/reports/floorplan_check_bad.txt
	grep -q "do not face each other" $(BUILD)/rre_slice/reports/floorplan_check_bad.txt
	echo "floorplan check fails on the damaged copy as it should"

# placed slice: legal macros, tied supplies, no unconstrained endpoint, no constraint that matches nothing
check-place-slice: $(BUILD)/rre_slice/9_place.odb
	env LEVEL=rre_slice ODB=$< SDC=$(rre_slice_SDC) LIBS="$(LIBS_SS) $(rre_slice_MACRO_LIBS_SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -exit -no_init -no_splash checks/place_gate.tcl > $(BUILD)/rre_slice/reports/place_gate.txt 2>&1 \
	  || { cat $(BUILD)/rre_slice/reports/place_gate.txt; exit 1; }
	if grep "WARNING STA" $(BUILD)/rre_slice/reports/place_gate.txt; then echo "place_gate: constraint warnings"; exit 1; fi
	grep "place_gate" $(BUILD)/rre_slice/reports/place_gate.txt

# sign-off's early checks: the placed slice, and the top's synthesized netlist
early: $(BUILD)/rre_slice/9_place.odb $(BUILD)/rre_top/1_synth.v
	$(SIGNOFF) run signoff/rre_slice.toml --early $(BUILD)/rre_slice/9_place.odb
	$(SIGNOFF) run signoff/rre_top.toml --early $(BUILD)/rre_top/1_synth.v

# sign-off's early checks of the 1 GHz grade, run with GRADE=1g
.PHONY: early-grade
early-grade: $(BUILD)/rre_slice/9_place.odb $(BUILD)/rre_top/1_synth.v
	$(SIGNOFF) run signoff/rre_slice_$(GRADE).toml --early $(BUILD)/rre_slice/9_place.odb --out build/signoff/rre_slice_$(GRADE).early
	$(SIGNOFF) run signoff/rre_top_$(GRADE).toml --early $(BUILD)/rre_top/1_synth.v --out build/signoff/rre_top_$(GRADE).early

xcheck:
	bash checks/xcheck.sh

# the test command of the README and of CI. The bench runs, whose top
# mutants take most of the time, go on beside the slice's placement and the
# early checks; the target fails if either part does.
# The 1 GHz grade's slice flow runs beside A's.
CI_FLOW_TARGETS := place-slice check-place-slice check-floorplan-slice check-spares-slice early
CI_GRADE_TARGETS := place-slice check-place-slice check-floorplan-slice check-spares-slice early-grade
ci: pytest lint lint-1g xcheck
	mkdir -p $(BUILD)
	status=0; \
	$(MAKE) bench > $(BUILD)/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) GRADE=1g $(CI_GRADE_TARGETS) > $(BUILD)/ci_grade.log 2>&1 & grade=$$!; \
	$(MAKE) $(CI_FLOW_TARGETS) || status=1; \
	wait $$grade || status=1; \
	cat $(BUILD)/ci_grade.log; \
	wait $$bench || status=1; \
	cat $(BUILD)/ci_bench.log; \
	exit $$status

# every level from a clean checkout to GDS, the signoff command, then the project's own checks
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures)
SIGNOFF_FLAGS ?=

# One signoff run a level. Each level's run goes as soon as its layout is
# built, so that with -j the steppings' runs go side by side. A top's run
# reads its slice's run, so it waits for it. The verdict's exit code is kept
# and judged by the target that asks for the run, so that a failed run
# stops nothing else.
SIGNOFF_LEVELS := rre_slice rre_top rre_slice_b rre_top_b rre_slice_c rre_top_c
.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
signoff-run-rre_slice: final-slice
signoff-run-rre_top: final-top signoff-run-rre_slice
signoff-run-rre_slice_b: eco-slice-b
signoff-run-rre_top_b: eco-top-b signoff-run-rre_slice_b
signoff-run-rre_slice_c: final-slice-c
signoff-run-rre_top_c: eco-top-c signoff-run-rre_slice_c
# A top's run takes about 25 GB at its peak, so a release runs the tops one
# at a time, beside the slices' runs and the build.
ifeq ($(SIGNOFF_ONE_TOP),1)
signoff-run-rre_top_b: | signoff-run-rre_top
signoff-run-rre_top_c: | signoff-run-rre_top_b
endif
$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	@mkdir -p $(BUILD)/signoff
	@echo "== signoff $*"
	@$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) > $(BUILD)/signoff/$*.log 2>&1; echo $$? > $(BUILD)/signoff/$*.rc
	@grep "SIGNOFF" $(BUILD)/signoff/$*.log | tail -n 1
signoff_verdicts = for level in $(1); do \
	  test "$$(cat $(BUILD)/signoff/$$level.rc 2>/dev/null)" = 0 || { echo "signoff run of $$level failed"; status=1; }; \
	done

# Every step runs whatever an earlier one found, and the target fails if any did.
signoff: signoff-run-rre_slice signoff-run-rre_top
	status=0; \
	$(call signoff_verdicts,rre_slice rre_top); \
	$(MAKE) -k check-own check-own-bad check-spares-slice check-spares-top check-floorplan-slice || status=1; \
	exit $$status

# The B stepping on A's final layout: the ECO at both levels, the signoff
# command on each, flat timing and the layer compare of A against B
.PHONY: signoff-b
signoff-b: signoff-run-rre_slice_b signoff-run-rre_top_b
	status=0; \
	$(call signoff_verdicts,rre_slice_b rre_top_b); \
	$(MAKE) -k check-flat-timing-b compare compare-bad || status=1; \
	exit $$status

# The C stepping: its slice built on every layer, the top with A's layout
# and four C slices, the signoff command on each, flat timing, C's own
# checks and the compare of the top outside its slices against A's
.PHONY: signoff-c
signoff-c: signoff-run-rre_slice_c signoff-run-rre_top_c
	status=0; \
	$(call signoff_verdicts,rre_slice_c rre_top_c); \
	$(MAKE) -k check-flat-timing-c check-own-c compare-top-own-c || status=1; \
	exit $$status

include checks/handoff.mk
include checks/mask.mk

# A release from a clean checkout: every level and stepping with the release
# bars, the DRC of the windows that sign-off's draws leave, the GDS as a mask
# reads it against release 1.1's, and the hand-off views. With -j the
# steppings build and sign off side by side; the checks after them need
# every level's run.
RELEASE_CHECKS := check-drc-cover check-drc-joins check-pins check-pins-bad compare-1.1 handoff check-handoff-bad
.PHONY: release
release:
	status=0; \
	$(MAKE) -k signoff signoff-b signoff-c SIGNOFF_FLAGS=--release SIGNOFF_ONE_TOP=1 || status=1; \
	$(MAKE) -k $(RELEASE_CHECKS) || status=1; \
	exit $$status

# The grade's top configuration, from A's and the bump sources on the
# grade's own grid
.PHONY: config-top-1g
$(BUILD)/rre_top/bump_sources.txt: $(BUILD)/rre_top/6_pdn.odb flow/bump_sources.py
	$(OPENROAD) -python -exit -no_splash flow/bump_sources.py $< > $@ 2> $(BUILD)/rre_top/logs/bump_sources.log \
	  || { cat $(BUILD)/rre_top/logs/bump_sources.log; rm -f $@; exit 1; }
config-top-1g: $(BUILD)/rre_top/bump_sources.txt flow/grade_top_config.py signoff/rre_top.toml
	python3 flow/grade_top_config.py signoff/rre_top.toml $< signoff/rre_top_1g.toml
