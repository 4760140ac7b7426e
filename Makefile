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
