# The project's own sign-off checks, beside the signoff command

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR := $(BUILD)/checks
SCAN_THREADS ?= 3
SLICE_LEF ?= $(BUILD)/rre_slice/abstract/rre_slice.lef

.PHONY: check-own check-own-bad check-scan-slice check-scan-top check-slvt check-ir-split check-flat-timing \
  check-scan-slice-bad check-slvt-bad check-ir-split-bad check-drc-windows-bad

check-own: check-scan-slice check-scan-top check-slvt check-ir-split check-flat-timing

check-own-bad: check-scan-slice-bad check-slvt-bad check-ir-split-bad

# C's slice is built on its own, so it gets the checks of a new layout:
# scan shift, the SLVT share of its levels, and the IR split of its runs
.PHONY: check-own-c
check-own-c:
	FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py rre_slice --threads $(SCAN_THREADS) \
	  --odb $(BUILD)/rre_slice_c/12_final.odb --work $(CHECKS_DIR)/scan_rre_slice_c
	python3 checks/slvt_share.py --netlist rre_slice=$(BUILD)/signoff/rre_slice_c/layout/final.v \
	  --netlist rre_top=$(BUILD)/signoff/rre_top_c/layout/final.v --work $(CHECKS_DIR)/slvt_c
	python3 checks/ir_split.py --report rre_slice=$(BUILD)/signoff/rre_slice_c/report.json \
	  --report rre_top=$(BUILD)/signoff/rre_top_c/report.json

# scan shift through every chain
check-scan-slice:
	FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py rre_slice --threads $(SCAN_THREADS) \
	  --work $(CHECKS_DIR)/scan_rre_slice

# The slice chains pass through the top and are shifted in the slice's own run.
check-scan-top:
	FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py rre_top --threads $(SCAN_THREADS) \
	  --blackbox $(SLICE_LEF) --work $(CHECKS_DIR)/scan_rre_top

# Two damaged copies of the slice netlist: the 100th flop's scan enable tied
# low, which only the simulation sees, and the 200th flop's scan input cut.
check-scan-slice-bad: check-scan-slice
	mkdir -p $(CHECKS_DIR)/scan_bad
	awk '/\.SE\(/ && ++seen == 100 { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)") } { print }' \
	  $(CHECKS_DIR)/scan_rre_slice/netlist.v > $(CHECKS_DIR)/scan_bad/enable_cut.v
	! cmp -s $(CHECKS_DIR)/scan_rre_slice/netlist.v $(CHECKS_DIR)/scan_bad/enable_cut.v
	if FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py rre_slice --threads $(SCAN_THREADS) \
	  --netlist $(CHECKS_DIR)/scan_bad/enable_cut.v --work $(CHECKS_DIR)/scan_bad/enable_cut \
	  > $(CHECKS_DIR)/scan_bad/enable_cut.log 2>&1; then \
	  echo "scan_shift passed a chain with a flop's scan enable tied low"; exit 1; fi
	grep "bits wrong after" $(CHECKS_DIR)/scan_bad/enable_cut.log
	awk '/\.SI\(/ && ++seen == 200 { sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } { print }' \
	  $(CHECKS_DIR)/scan_rre_slice/netlist.v > $(CHECKS_DIR)/scan_bad/input_cut.v
	! cmp -s $(CHECKS_DIR)/scan_rre_slice/netlist.v $(CHECKS_DIR)/scan_bad/input_cut.v
	if FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py rre_slice --threads $(SCAN_THREADS) \
	  --netlist $(CHECKS_DIR)/scan_bad/input_cut.v --work $(CHECKS_DIR)/scan_bad/input_cut \
	  > $(CHECKS_DIR)/scan_bad/input_cut.log 2>&1; then \
	  echo "scan_shift passed a chain with a cut scan input"; exit 1; fi
	grep "is cut after" $(CHECKS_DIR)/scan_bad/input_cut.log
	echo "scan_shift fails on both damaged netlists as it should"

# SLVT share
check-slvt:
	python3 checks/slvt_share.py --work $(CHECKS_DIR)/slvt

# every slice cell swapped to SLVT
check-slvt-bad: check-slvt
	mkdir -p $(CHECKS_DIR)/slvt_bad
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|R) /\1SL /' $(CHECKS_DIR)/slvt/rre_slice.v > $(CHECKS_DIR)/slvt_bad/rre_slice.v
	if python3 checks/slvt_share.py --netlist rre_slice=$(CHECKS_DIR)/slvt_bad/rre_slice.v \
	  --work $(CHECKS_DIR)/slvt_bad > $(CHECKS_DIR)/slvt_bad/check.log 2>&1; then \
	  echo "slvt_share passed a slice of SLVT cells alone"; exit 1; fi
	grep "SLVT share above" $(CHECKS_DIR)/slvt_bad/check.log

# IR drop split between the levels
check-ir-split:
	python3 checks/ir_split.py

# Hand-made reports in the sign-off format: each rail of the slice within its
# share, the top's VDD over its own and the sum over 3%.
ir_report = printf '{"verdict": "FAIL", "figures": {"ir_drop_pct": %s}, "checks": {"ir": {"status": "pass", "items": [{"name": "drop/VDD", "status": "pass", "text": "%s %% (at most %s)"}, {"name": "drop/VSS", "status": "pass", "text": "%s %% (at most %s)"}]}}}\n'
check-ir-split-bad:
	mkdir -p $(CHECKS_DIR)/ir_bad
	$(ir_report) 0.8 0.8 1 0.5 1 > $(CHECKS_DIR)/ir_bad/rre_slice.json
	$(ir_report) 2.4 2.4 2 1.1 2 > $(CHECKS_DIR)/ir_bad/rre_top.json
	if python3 checks/ir_split.py --report rre_slice=$(CHECKS_DIR)/ir_bad/rre_slice.json \
	  --report rre_top=$(CHECKS_DIR)/ir_bad/rre_top.json > $(CHECKS_DIR)/ir_bad/check.log 2>&1; then \
	  echo "ir_split passed a top drop over its share"; exit 1; fi
	grep "over its share of 2%" $(CHECKS_DIR)/ir_bad/check.log
	grep "in all, over 3%" $(CHECKS_DIR)/ir_bad/check.log

# flat timing, each corner in its own session, both run before the verdict;
# check-flat-timing-b and check-flat-timing-c time the later steppings
.PHONY: check-flat-timing-b check-flat-timing-c check-flat-timing-1g
check-flat-timing: FLAT_STEPPING = A
check-flat-timing-b: FLAT_STEPPING = B
check-flat-timing-c: FLAT_STEPPING = C
check-flat-timing-1g: FLAT_STEPPING = 1G
check-flat-timing check-flat-timing-b check-flat-timing-c check-flat-timing-1g:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner STEPPING=$(FLAT_STEPPING) FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit checks/flat_timing.tcl \
	    > $(CHECKS_DIR)/flat_timing_$(FLAT_STEPPING)_$$corner.log 2>&1 || status=1; \
	  grep -v "^Warning" $(CHECKS_DIR)/flat_timing_$(FLAT_STEPPING)_$$corner.log; \
	done; \
	exit $$status

# Windows of the die that sign-off's DRC has checked, over the level's own run
# in build/signoff/LEVEL and the further draws of
#   signoff run signoff/LEVEL.toml --only drc --seed N --out build/signoff/drc-NAME-sN
# where NAME is the level without rre_ (slice, top, slice_b, top_b). A release
# needs every window: DRC_WINDOWS_FLAGS=--complete.
DRC_WINDOW_LEVELS := rre_slice rre_top rre_slice_b rre_top_b
DRC_WINDOWS_FLAGS ?=
.PHONY: $(addprefix check-drc-windows-,$(DRC_WINDOW_LEVELS))
$(addprefix check-drc-windows-,$(DRC_WINDOW_LEVELS)): check-drc-windows-%: checks/drc_windows.py
	$(PYTHON_KLAYOUT) checks/drc_windows.py $(DRC_WINDOWS_FLAGS) $(BUILD)/$*/12_final.gds \
	  $(sort $(wildcard $(BUILD)/signoff/$* $(BUILD)/signoff/drc-$(patsubst rre_%,%,$*)-s*))

# A run folder without cuts, and one whose only cut reaches two opposite
# corners of the slice, so that it fits no window
DRC_WINDOWS_BAD := $(CHECKS_DIR)/drc_windows_bad
DRC_WINDOWS_CUT ?= $(BUILD)/signoff/rre_slice/drc/window0.gds
check-drc-windows-bad: checks/drc_windows.py checks/drc_windows_break.py
	test -s $(DRC_WINDOWS_CUT) || { echo "no cut $(DRC_WINDOWS_CUT): run the slice's drc first"; exit 1; }
	rm -rf $(DRC_WINDOWS_BAD)
	mkdir -p $(DRC_WINDOWS_BAD)/empty/drc $(DRC_WINDOWS_BAD)/corners/drc
	if $(PYTHON_KLAYOUT) checks/drc_windows.py $(BUILD)/rre_slice/12_final.gds $(DRC_WINDOWS_BAD)/empty \
	  > $(DRC_WINDOWS_BAD)/empty.log 2>&1; then \
	  echo "drc_windows passed a run without cuts"; exit 1; fi
	grep "holds no window" $(DRC_WINDOWS_BAD)/empty.log
	$(PYTHON_KLAYOUT) checks/drc_windows_break.py $(DRC_WINDOWS_CUT) $(DRC_WINDOWS_BAD)/corners/drc/window0.gds
	if $(PYTHON_KLAYOUT) checks/drc_windows.py $(BUILD)/rre_slice/12_final.gds $(DRC_WINDOWS_BAD)/corners \
	  > $(DRC_WINDOWS_BAD)/corners.log 2>&1; then \
	  echo "drc_windows placed a cut that reaches two corners of the die"; exit 1; fi
	grep "fits 0 windows" $(DRC_WINDOWS_BAD)/corners.log
	rm -f $(DRC_WINDOWS_BAD)/corners/drc/window0.gds
	echo "drc_windows fails on both bad runs as it should"

# The flow's KLayout deck on every window of a level that no sign-off drc run
# has checked: the own check that stands in for the windows that sign-off's
# draws leave out (runs/drc_windows.rst). It passes on markers only in the
# rules that the sign-off runs of the released levels counted as stock
# markers, and needs those runs in build/signoff/LEVEL, passed, the level's
# own on the same GDS; the seed draws in build/signoff/drc-NAME-sN count as
# checked too. A release runs check-drc-cover.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_COVER_LEVELS := rre_slice rre_top rre_slice_b rre_top_b rre_slice_c rre_top_c
DRC_COVER_DIR := $(CHECKS_DIR)/drc_cover
DRC_COVER_JOBS ?= 7
.PHONY: check-drc-cover check-drc-cover-bad $(addprefix check-drc-cover-,$(DRC_COVER_LEVELS))
check-drc-cover: $(addprefix check-drc-cover-,$(DRC_COVER_LEVELS))
$(addprefix check-drc-cover-,$(DRC_COVER_LEVELS)): check-drc-cover-%: checks/drc_cover.py checks/drc_windows.py
	@mkdir -p $(DRC_COVER_DIR)
	$(PYTHON_KLAYOUT) checks/drc_cover.py --deck $(DRC_DECK) --work $(DRC_COVER_DIR)/$* --jobs $(DRC_COVER_JOBS) \
	  --store $(DRC_COVER_DIR)/store \
	  $(foreach level,$(filter-out $*,$(DRC_COVER_LEVELS)),--stock-from $(BUILD)/signoff/$(level)) \
	  $(BUILD)/$*/12_final.gds $(BUILD)/signoff/$* \
	  $(sort $(wildcard $(BUILD)/signoff/drc-$(patsubst rre_%,%,$*)-s*)) > $(DRC_COVER_DIR)/$*.txt 2>&1 \
	  || { cat $(DRC_COVER_DIR)/$*.txt; exit 1; }
	@cat $(DRC_COVER_DIR)/$*.txt

# Bad input: a copy of the slice's GDS with two M2 boxes 5 nm apart in window
# x1y0 and no tap cell in its west 70 um, judged against a copy of the slice's sign-off run that names the
# copy's digest, on that window alone; and the slice judged against a run
# folder without a report.
DRC_COVER_BAD := $(CHECKS_DIR)/drc_cover_bad
check-drc-cover-bad: checks/drc_cover.py checks/drc_cover_break.py
	test -s $(BUILD)/signoff/rre_slice/report.json || { echo "no sign-off run of rre_slice"; exit 1; }
	rm -rf $(DRC_COVER_BAD)
	mkdir -p $(DRC_COVER_BAD)/empty
	$(PYTHON_KLAYOUT) checks/drc_cover_break.py $(BUILD)/rre_slice/12_final.gds $(BUILD)/signoff/rre_slice 1 0 \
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
	echo "drc_cover fails on both bad inputs as it should"

