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
.PHONY: check-flat-timing-b check-flat-timing-c
check-flat-timing: FLAT_STEPPING = A
check-flat-timing-b: FLAT_STEPPING = B
check-flat-timing-c: FLAT_STEPPING = C
check-flat-timing check-flat-timing-b check-flat-timing-c:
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

# The flow's KLayout deck over a level's whole GDS, every window included:
# the own check that stands in for the windows that sign-off's drc draws
# leave out. It passes on markers only in the rules that the level's own
# sign-off run counted as stock markers, and needs that run in
# build/signoff/LEVEL, passed, on the same GDS. The deck reruns when the GDS
# or the deck changes in content. A release runs check-drc-die.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
KLAYOUT ?= klayout
DRC_DIE_LEVELS := rre_slice rre_top rre_slice_b rre_top_b rre_slice_c rre_top_c
DRC_DIE_DIR := $(CHECKS_DIR)/drc_die
.PHONY: check-drc-die check-drc-die-bad $(addprefix check-drc-die-,$(DRC_DIE_LEVELS))
.PRECIOUS: $(DRC_DIE_DIR)/%.sig $(DRC_DIE_DIR)/%.lyrdb
check-drc-die: $(addprefix check-drc-die-,$(DRC_DIE_LEVELS))
$(addprefix check-drc-die-,$(DRC_DIE_LEVELS)): check-drc-die-%: $(DRC_DIE_DIR)/%.lyrdb checks/drc_die.py checks/drc_windows.py
	$(PYTHON_KLAYOUT) checks/drc_die.py $(BUILD)/$*/12_final.gds $< $(BUILD)/signoff/$*
$(DRC_DIE_DIR)/%.sig: FORCE
	@test -s $(BUILD)/$*/12_final.gds || { echo "drc_die: no $(BUILD)/$*/12_final.gds"; exit 1; }
	@test -s $(DRC_DECK) || { echo "drc_die: no deck $(DRC_DECK)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(BUILD)/$*/12_final.gds $(DRC_DECK); $(KLAYOUT) -v; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(DRC_DIE_DIR)/%.lyrdb: $(DRC_DIE_DIR)/%.sig
	@echo "== drc over the whole die of $*"
	@rm -f $@
	@cd $(@D) && $(KLAYOUT) -b -r $(DRC_DECK) -rd in_gds=$(abspath $(BUILD)/$*/12_final.gds) \
	  -rd report_file=$(abspath $(DRC_DIE_DIR))/$*.lyrdb.new > $*.log 2>&1 \
	  || { tail -n 20 $*.log; rm -f $*.lyrdb.new; exit 1; }
	@mv $@.new $@

# Bad input: a clip of the slice round its south-west window, with two M2
# boxes 5 nm apart added in its top cell, judged against the slice's own
# sign-off run with the clip's digest in its place; and the slice's GDS
# judged without a deck report.
DRC_DIE_BAD := $(CHECKS_DIR)/drc_die_bad
check-drc-die-bad: checks/drc_die.py checks/drc_die_break.py
	test -s $(BUILD)/signoff/rre_slice/report.json || { echo "no sign-off run of rre_slice"; exit 1; }
	rm -rf $(DRC_DIE_BAD)
	mkdir -p $(DRC_DIE_BAD)/signoff/drc
	$(PYTHON_KLAYOUT) checks/drc_die_break.py $(BUILD)/rre_slice/12_final.gds $(BUILD)/signoff/rre_slice \
	  $(DRC_DIE_BAD)/clip.gds $(DRC_DIE_BAD)/signoff
	cd $(DRC_DIE_BAD) && $(KLAYOUT) -b -r $(DRC_DECK) -rd in_gds=$(abspath $(DRC_DIE_BAD))/clip.gds \
	  -rd report_file=$(abspath $(DRC_DIE_BAD))/clip.lyrdb > clip.log 2>&1
	if $(PYTHON_KLAYOUT) checks/drc_die.py $(DRC_DIE_BAD)/clip.gds $(DRC_DIE_BAD)/clip.lyrdb $(DRC_DIE_BAD)/signoff \
	  > $(DRC_DIE_BAD)/clip.txt 2>&1; then cat $(DRC_DIE_BAD)/clip.txt; echo "drc_die passed a GDS with M2 boxes 5 nm apart"; exit 1; fi
	grep "FAIL .* markers in rules that sign-off does not take as stock" $(DRC_DIE_BAD)/clip.txt
	grep "^  M2.S.1 in rre_slice at (5.1000 5.0000)" $(DRC_DIE_BAD)/clip.txt
	if $(PYTHON_KLAYOUT) checks/drc_die.py $(BUILD)/rre_slice/12_final.gds $(DRC_DIE_BAD)/none.lyrdb $(BUILD)/signoff/rre_slice \
	  > $(DRC_DIE_BAD)/none.txt 2>&1; then echo "drc_die passed without a deck report"; exit 1; fi
	grep "FAIL cannot read" $(DRC_DIE_BAD)/none.txt
	echo "drc_die fails on both bad inputs as it should"
