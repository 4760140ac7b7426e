# Wanaka-RRE build, test and sign-off

BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff
LEVELS := rre_slice rre_top

.PHONY: all ci model pytest lint bench early signoff handoff clean

all: ci

include flow/flow.mk

# protocol models, outside CI
model:
	$(MAKE) -C murphi all

pytest:
	python3 -m pytest -q tests

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module rre_top \
	  rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(wildcard rtl/*.sv)) sim/*.sv

# sign-off groups that need only the sources
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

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
