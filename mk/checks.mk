# Flat timing across the hierarchy, the clock report, and the targets that signoff does not judge

.PHONY: flat-timing flat-timing-placed flat-timing-bad check-targets check-targets-placed check-targets-bad \
	clock-report clock-report-bad

# Folders of each level's whole signoff run and of the early runs on the
# placed levels, which make early writes
TOP_SIGNOFF ?= build/signoff/tinsnips_rob
SLICE_SIGNOFF ?= build/signoff/rob_slice
TOP_EARLY ?= build/signoff/tinsnips_rob.early.placed
SLICE_EARLY ?= build/signoff/rob_slice.early.placed
CHECKS_OUT ?= build/checks
CHECK_JOBS ?= $(THREADS)

# Both modes at the slow and fast corners, on the routed netlists and their parasitics
flat-timing: kit
	scripts/flat_timing -j $(CHECK_JOBS) --report $(CHECKS_OUT)/flat_timing $(TOP_SIGNOFF) $(SLICE_SIGNOFF)

# The placed netlists of the early runs, without parasitics. Not a sign-off figure.
flat-timing-placed: kit
	scripts/flat_timing -j $(CHECK_JOBS) --no-parasitics --report $(CHECKS_OUT)/flat_timing_placed \
	  $(TOP_EARLY) $(SLICE_EARLY)

# Each bad input must fail the flat timing for its own reason
FLAT_BAD := $(CHECKS_OUT)/flat_timing_bad
flat-timing-bad: kit
	@mkdir -p $(FLAT_BAD)
	@if scripts/flat_timing --report $(FLAT_BAD)/no_spef $(TOP_EARLY) $(SLICE_EARLY) \
	    > $(FLAT_BAD)/no_spef.log 2>&1; then \
	  echo "flat-timing-bad: timing without parasitics passed"; exit 1; fi
	@grep -q '^FAIL files: no parasitics' $(FLAT_BAD)/no_spef.log || \
	  { echo "flat-timing-bad: missing parasitics were not reported"; exit 1; }
	@if scripts/flat_timing --no-parasitics --corner slow --mode func \
	    --sdc func=tests/cases/flat_timing_tight_hold.sdc --report $(FLAT_BAD)/tight_hold \
	    $(TOP_EARLY) $(SLICE_EARLY) \
	    > $(FLAT_BAD)/tight_hold.log 2>&1; then \
	  echo "flat-timing-bad: 40 ps of hold uncertainty passed"; exit 1; fi
	@grep -q '^FAIL func slow: hold WNS -' $(FLAT_BAD)/tight_hold.log || \
	  { echo "flat-timing-bad: the hold miss was not reported"; exit 1; }
	@if scripts/flat_timing --no-parasitics --corner fast --mode func \
	    --sdc func=tests/cases/flat_timing_broken.sdc --report $(FLAT_BAD)/broken_sdc \
	    $(TOP_EARLY) $(SLICE_EARLY) \
	    > $(FLAT_BAD)/broken_sdc.log 2>&1; then \
	  echo "flat-timing-bad: an SDC that stops sta passed"; exit 1; fi
	@grep -q '^FAIL func fast: sta ended early' $(FLAT_BAD)/broken_sdc.log || \
	  { echo "flat-timing-bad: the sta error was not reported"; exit 1; }
	@if scripts/flat_timing --no-parasitics --corner fast --mode func --report $(FLAT_BAD)/wrong_slice \
	    $(TOP_EARLY) tests/cases/flat_timing_wrong_slice \
	    > $(FLAT_BAD)/wrong_slice.log 2>&1; then \
	  echo "flat-timing-bad: unlinked slices passed"; exit 1; fi
	@grep -q '^FAIL func fast: 4 instances without a Liberty cell' $(FLAT_BAD)/wrong_slice.log || \
	  { echo "flat-timing-bad: the unlinked slices were not reported"; exit 1; }
	@echo "flat-timing-bad: every bad input failed for its own reason, as it must"

# The final databases and both levels' whole signoff runs
check-targets:
	scripts/check_targets --slice-signoff $(SLICE_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

# The placed databases. The keep-out's wires cannot be judged there.
check-targets-placed:
	scripts/check_targets --slice-db build/rob_slice/chains.odb --top-db build/tinsnips_rob/chains.odb \
	  --slice-signoff $(SLICE_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

# Damaged placed databases and hand-written signoff results must fail every target
check-targets-bad:
	@mkdir -p $(CHECKS_OUT)
	@if scripts/check_targets --slice-db build/rob_slice/chains.odb --top-db build/tinsnips_rob/chains.odb \
	    --slice-damage tests/cases/targets_bad_slice.tcl --top-damage tests/cases/targets_bad_top.tcl \
	    --slice-signoff tests/cases/targets_bad_signoff/rob_slice \
	    --top-signoff tests/cases/targets_bad_signoff/tinsnips_rob > $(CHECKS_OUT)/targets_bad.log 2>&1; then \
	  echo "check-targets-bad: the damaged design passed"; exit 1; fi
	@for target in 'utilization rob_slice' 'pins rob_slice' 'slvt rob_slice' 'outline tinsnips_rob' \
	    'channels tinsnips_rob' 'keep_out tinsnips_rob: .*wire of' 'pins tinsnips_rob' 'slvt tinsnips_rob' \
	    'ir_drop total' 'drain_latency'; do \
	  grep -q "^FAIL $$target" $(CHECKS_OUT)/targets_bad.log || \
	    { echo "check-targets-bad: $$target did not fail"; exit 1; }; \
	done
	@echo "check-targets-bad: every target failed on the damaged design, as it must"

# Clock insertion delay and skew at the port registers of both levels, each
# corner from the level's routed layout and its own extracted parasitics
clock-report: kit
	@status=0; \
	scripts/clock_report --report $(CHECKS_OUT)/clock_report rob_slice $(SLICE_SIGNOFF) || status=1; \
	scripts/clock_report --report $(CHECKS_OUT)/clock_report tinsnips_rob $(TOP_SIGNOFF) || status=1; \
	exit $$status

# Bad inputs, each of which must fail for its own reason: the placed slice,
# which has no tree, with placement estimates as its parasitics; the routed
# slice with those parasitics; the slice's run without its typical SPEF; and
# an empty folder for the top
CLOCK_BAD := $(CHECKS_OUT)/clock_report_bad
clock-report-bad: kit
	@test -f build/rob_slice/chains.odb || { echo "clock-report-bad: no build/rob_slice/chains.odb"; exit 1; }
	@rm -rf $(CLOCK_BAD)
	@mkdir -p $(CLOCK_BAD)/no_tree/layout $(CLOCK_BAD)/no_tree/parasitics \
	  $(CLOCK_BAD)/wrong_spef/layout $(CLOCK_BAD)/wrong_spef/parasitics \
	  $(CLOCK_BAD)/no_typical/layout $(CLOCK_BAD)/no_typical/parasitics $(CLOCK_BAD)/empty
	@ln -s $(abspath build/rob_slice/chains.odb) $(CLOCK_BAD)/no_tree/layout/final.odb
	@printf '%s\n' 'source flow/lib/kit.tcl' 'source flow/rob_slice/setup.tcl' 'suppress_message STA 1212' \
	  'foreach file [corner_libs slow] { read_liberty $$file }' \
	  'foreach name $$macros { read_liberty [macro_lib $$name slow] }' \
	  'read_db build/rob_slice/chains.odb' 'source $$platform_dir/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $(CLOCK_BAD)/no_tree/parasitics/SS.spef' \
	  > $(CLOCK_BAD)/placed_spef.tcl
	@openroad -no_init -no_splash -exit -threads 2 $(CLOCK_BAD)/placed_spef.tcl > $(CLOCK_BAD)/placed_spef.log 2>&1 && \
	  test -s $(CLOCK_BAD)/no_tree/parasitics/SS.spef || \
	  { echo "clock-report-bad: no placement parasitics, see $(CLOCK_BAD)/placed_spef.log"; exit 1; }
	@cp $(CLOCK_BAD)/no_tree/parasitics/SS.spef $(CLOCK_BAD)/no_tree/parasitics/TT.spef
	@cp $(CLOCK_BAD)/no_tree/parasitics/SS.spef $(CLOCK_BAD)/no_tree/parasitics/FF.spef
	@ln -s $(abspath $(SLICE_SIGNOFF))/layout/final.odb $(CLOCK_BAD)/wrong_spef/layout/final.odb
	@cp $(CLOCK_BAD)/no_tree/parasitics/*.spef $(CLOCK_BAD)/wrong_spef/parasitics
	@ln -s $(abspath $(SLICE_SIGNOFF))/layout/final.odb $(CLOCK_BAD)/no_typical/layout/final.odb
	@for tag in SS FF; do \
	  ln -s $(abspath $(SLICE_SIGNOFF))/parasitics/$$tag.spef $(CLOCK_BAD)/no_typical/parasitics/$$tag.spef; \
	done
	@if scripts/clock_report --report $(CLOCK_BAD)/no_tree rob_slice $(CLOCK_BAD)/no_tree \
	    > $(CLOCK_BAD)/no_tree.log 2>&1; then \
	  echo "clock-report-bad: the placed slice passed"; exit 1; fi
	@for tag in SS TT FF; do \
	  grep -q "^FAIL $$tag: [0-9]* port registers with no tree buffer" $(CLOCK_BAD)/no_tree.log || \
	    { echo "clock-report-bad: the missing tree was not reported at $$tag"; exit 1; }; \
	done
	@if scripts/clock_report --report $(CLOCK_BAD)/wrong_spef rob_slice $(CLOCK_BAD)/wrong_spef \
	    > $(CLOCK_BAD)/wrong_spef.log 2>&1; then \
	  echo "clock-report-bad: the routed slice with placement parasitics passed"; exit 1; fi
	@for tag in SS TT FF; do \
	  grep -q "^FAIL $$tag: [0-9]* clock nets without parasitics" $(CLOCK_BAD)/wrong_spef.log || \
	    { echo "clock-report-bad: the unannotated clock nets were not reported at $$tag"; exit 1; }; \
	done
	@if scripts/clock_report --report $(CLOCK_BAD)/no_typical rob_slice $(CLOCK_BAD)/no_typical \
	    > $(CLOCK_BAD)/no_typical.log 2>&1; then \
	  echo "clock-report-bad: a run without its typical SPEF passed"; exit 1; fi
	@grep -q '^FAIL files: no parasitics .*/TT.spef' $(CLOCK_BAD)/no_typical.log || \
	  { echo "clock-report-bad: the missing SPEF was not reported"; exit 1; }
	@if scripts/clock_report --report $(CLOCK_BAD)/empty tinsnips_rob $(CLOCK_BAD)/empty \
	    > $(CLOCK_BAD)/empty.log 2>&1; then \
	  echo "clock-report-bad: an empty folder passed"; exit 1; fi
	@grep -q '^FAIL files: no routed database' $(CLOCK_BAD)/empty.log || \
	  { echo "clock-report-bad: the missing database was not reported"; exit 1; }
	@echo "clock-report-bad: every bad input failed for its own reason, as it must"

# Metal gaps under 18 nm on M1 to M3 at any edge length, over each level's
# whole GDS. The deck that sign-off's drc runs misses some gaps at short edges,
# and reads a sample of the top's windows.
SPACING_THREADS ?= $(THREADS)
.PHONY: check-spacing check-spacing-bad
check-spacing:
	@status=0; \
	scripts/check_spacing build/rob_slice/final.gds --top rob_slice --threads $(SPACING_THREADS) \
	  --report $(CHECKS_OUT)/spacing || status=1; \
	scripts/check_spacing build/tinsnips_rob/final.gds --top tinsnips_rob --threads $(SPACING_THREADS) \
	  --report $(CHECKS_OUT)/spacing || status=1; \
	exit $$status

# A written layout with one gap at a short edge on each layer, and a missing
# layout, must each fail for their own reason
SPACING_BAD := $(CHECKS_OUT)/spacing_bad
check-spacing-bad:
	@rm -rf $(SPACING_BAD)
	@mkdir -p $(SPACING_BAD)
	@$${PYTHON_EXE:-python3} tests/cases/spacing_bad.py $(SPACING_BAD)/spacing_bad.gds
	@if scripts/check_spacing $(SPACING_BAD)/spacing_bad.gds --top spacing_bad --threads 2 \
	    --report $(SPACING_BAD) > $(SPACING_BAD)/bad.log 2>&1; then \
	  echo "check-spacing-bad: the layout with three gaps passed"; exit 1; fi
	@for gap in 'M1: 1 gaps under 18 nm, at (1.009, 0.025)' 'M2: 1 gaps under 18 nm, at (2.006, 0.009)' \
	    'M3: 1 gaps under 18 nm, at (3.005, 0.005)'; do \
	  grep -qF "FAIL spacing_bad $$gap" $(SPACING_BAD)/bad.log || \
	    { echo "check-spacing-bad: not reported: $$gap"; cat $(SPACING_BAD)/bad.log; exit 1; }; \
	done
	@if scripts/check_spacing $(SPACING_BAD)/missing.gds --top spacing_bad \
	    --report $(SPACING_BAD) > $(SPACING_BAD)/missing.log 2>&1; then \
	  echo "check-spacing-bad: a missing layout passed"; exit 1; fi
	@grep -q '^FAIL spacing_bad files: no layout' $(SPACING_BAD)/missing.log || \
	  { echo "check-spacing-bad: the missing layout was not reported"; exit 1; }
	@echo "check-spacing-bad: every bad input failed for its own reason, as it must"
