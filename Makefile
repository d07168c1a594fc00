include flow/flow.mk
include flow/layout.mk
include flow/views.mk
include flow/mask.mk
include flow/mask_checks.mk

SIGNOFF_JOBS ?= 8

# FUNCTION
.PHONY: function
function:
	signoff run signoff/mvr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# THE BENCH AT EIGHT LANES
# The sign-off's bench runs the block at its LANES default; this runs every one of its runs on copies of the bench
# and model set to eight lanes (scripts/bench_lanes.py), which reach the code that LANES = 8 switches on.
.PHONY: bench-lanes bench-lanes-test
bench-lanes:
	python3 scripts/bench_lanes.py --lanes 8 --out build/bench_lanes8

# The check must fail with the rank unit's one-pass pick of the best field removed.
bench-lanes-test:
	@if python3 scripts/bench_lanes.py --lanes 8 --out build/bench_lanes8_test \
	    --drop-line 'assign best_field = pass_best;' > build/bench_lanes8_test.log 2>&1; then \
	    cat build/bench_lanes8_test.log; echo "bench-lanes-test: the check passed without the one-pass pick"; exit 1; fi
	@grep -E '^bench_lanes: (line|FAIL)' build/bench_lanes8_test.log
	@grep -q '^bench_lanes: FAIL test=workload' build/bench_lanes8_test.log

# LANDING CHECK
.PHONY: test
test: function bench-lanes bench-lanes-test flow-ci eco-function

# POWER FEED POINTS
# The bump model for the IR check follows the power grid, so it is generated from the grid's database.
.PHONY: power-sources
power-sources: $(FLOW_DIR)/3_pdn.odb scripts/gen_power_sources.tcl
	$(OPENROAD) scripts/gen_power_sources.tcl

# ROUTED BLOCK CHECKS
# The floorplan and scan targets again on the routed database, with the start figures only reported.
.PHONY: check-final
check-final: $(FINAL_DIR)/mvr.odb
	$(call run_stage,check_final,scripts/check_floorplan.tcl,CHECK_STAGE=final CHECK_DB=$(FINAL_DIR)/mvr.odb)
	@grep '^check_floorplan:' $(FLOW_DIR)/logs/check_final.log

# SIGN-OFF
# Both revisions from a clean checkout. Their databases are built first, one stage at a time, since each detailed
# route takes up to 33 GB (the masking revision's, run r29m) and nothing else fits beside it: the base to GDS through
# the ECO stage, then the masking revision on it. The two sign-off runs then go side by side, with SIGNOFF_PAIR_JOBS
# jobs each, and beside each its own checks that need no extracted parasitics; each clock report reads its
# revision's parasitics afterwards. Every step runs, and the target fails if any of them failed.
SIGNOFF_PAIR_JOBS ?= 7
.PHONY: signoff signoff-base signoff-eco
signoff:
	@mkdir -p $(FLOW_DIR)/logs; status=0; \
	$(MAKE) --no-print-directory final mask-final || status=1; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-base > $(FLOW_DIR)/logs/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-eco > $(FLOW_DIR)/logs/signoff_eco.log 2>&1 || status=1; \
	wait $$base || status=1; \
	cat $(FLOW_DIR)/logs/signoff_base.log $(FLOW_DIR)/logs/signoff_eco.log; \
	exit $$status

signoff-base: final
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(MAKE) --no-print-directory check-final reset-check scan-shift > $(FLOW_DIR)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/mvr.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	wait $$own || status=1; \
	cat $(FLOW_DIR)/logs/own_checks.log; \
	SPEF_DIR=build/signoff/mvr/parasitics $(MAKE) --no-print-directory clock-report || status=1; \
	exit $$status

# The masking revision: its ECO stage on the base's routed database, its final views, its sign-off from the patched
# copy, and beside it the check of what [frozen] cannot name, the floorplan and scan targets, and the scan shift and
# reset checks on its netlist; then its clock report on the sign-off's parasitics.
MASK_FINAL_DIR := build/eco/flow/final
# Recursive, since ECO_SRC is set further down.
MASK_SIGNOFF_DIR = $(ECO_SRC)/build/signoff/mvr_eco
signoff-eco: mask-final eco-src
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(MAKE) --no-print-directory mask-own-checks > $(FLOW_DIR)/logs/mask_own_checks.log 2>&1 & own=$$!; \
	(cd $(ECO_SRC) && signoff run signoff/mvr_eco.toml -j $(SIGNOFF_JOBS) --record) || status=1; \
	wait $$own || status=1; \
	cat $(FLOW_DIR)/logs/mask_own_checks.log; \
	SPEF_DIR=$(MASK_SIGNOFF_DIR)/parasitics $(MAKE) --no-print-directory mask-clock-report || status=1; \
	exit $$status

# The masking revision's own checks, which need no extracted parasitics, run beside its sign-off. Each one runs,
# and the target fails if any of them failed.
.PHONY: mask-own-checks mask-check-final mask-clock-report
mask-own-checks: mask-final
	@mkdir -p $(FLOW_DIR)/logs
	@status=0; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	$(MAKE) --no-print-directory mask-check-final || status=1; \
	tclsh scripts/reset_check.tcl $(MASK_FINAL_DIR)/mvr.v build/reset_check/mask || status=1; \
	NETLIST=$(MASK_FINAL_DIR)/mvr.v SCAN_SHIFT_DIR=$(FLOW_DIR)/scan_shift_mask openroad -no_init -exit -threads 1 \
	    scripts/scan_shift.tcl > $(FLOW_DIR)/logs/scan_shift_mask.log 2>&1 || status=1; \
	grep '^scan_shift:' $(FLOW_DIR)/logs/scan_shift_mask.log; \
	exit $$status

# The floorplan and scan targets (SLVT share, pin edges, signal layers, chains) on the revision's final database.
mask-check-final: mask-final
	$(call run_stage,check_final_mask,scripts/check_floorplan.tcl,CHECK_STAGE=final CHECK_DB=$(MASK_FINAL_DIR)/mvr.odb)
	@grep '^check_floorplan:' $(FLOW_DIR)/logs/check_final_mask.log

# The clock report on the revision's final database, on the sign-off's parasitics when SPEF_DIR names them.
mask-clock-report: mask-final
	$(call run_stage,clock_report_mask,scripts/clock_report.tcl,CHECK_DB=$(MASK_FINAL_DIR)/mvr.odb)
	@grep '^clock_report:' $(FLOW_DIR)/logs/clock_report_mask.log

# CLOCK TREE FIGURES
# Insertion delay and skew at the registers, and the lead of every macro clock pin, on the sign-off's extracted
# parasitics when SPEF_DIR names them.
.PHONY: clock-report clock-report-test
clock-report: $(FINAL_DIR)/mvr.odb
	$(call run_stage,clock_report,scripts/clock_report.tcl)
	@grep '^clock_report:' $(FLOW_DIR)/logs/clock_report.log

# The check must reject a bank whose read clock lags its flops.
clock-report-test: $(FINAL_DIR)/mvr.odb
	$(call run_stage,late_macro_clock,tests/cases/late_macro_clock.tcl)
	@if CHECK_DB=$(FLOW_DIR)/tests/late_macro_clock.odb $(OPENROAD) scripts/clock_report.tcl \
	    > $(FLOW_DIR)/logs/clock_report_late.log 2>&1; then \
	    echo "clock-report-test: the check passed a late macro clock"; exit 1; fi
	@grep 'clock_report: FAIL' $(FLOW_DIR)/logs/clock_report_late.log
	@grep -E 'clock_report: g_bank.{0,3}0.{0,3}\.u_bank/u_ram/rclk .*behind' $(FLOW_DIR)/logs/clock_report_late.log

# RESET CHECK
# Four-state Icarus run of the routed netlist: no control output may be unknown after both resets.
.PHONY: reset-check reset-check-test
reset-check: $(FINAL_DIR)/mvr.odb
	tclsh scripts/reset_check.tcl $(FINAL_DIR)/mvr.v build/reset_check/final

# The check must report ms_ready unknown once the flop behind it loses its reset.
reset-check-test: $(FINAL_DIR)/mvr.odb
	$(call run_stage,reset_unknown,tests/cases/reset_unknown.tcl,RESET_NETLIST=$(FINAL_DIR)/mvr.v RESET_BAD_NETLIST=build/reset_check/reset_unknown.v)
	@grep '^reset_unknown:' $(FLOW_DIR)/logs/reset_unknown.log
	@if tclsh scripts/reset_check.tcl build/reset_check/reset_unknown.v build/reset_check/reset_unknown \
	    > build/reset_check/reset_unknown.log 2>&1; then \
	    echo "reset-check-test: the check passed a flop without reset"; exit 1; fi
	@grep -E '^reset_check: (ms_ready|FAIL)' build/reset_check/reset_unknown.log
	@grep -q '^reset_check: ms_ready .*x' build/reset_check/reset_unknown.log \
	    || (echo "reset-check-test: ms_ready was not reported unknown"; exit 1)

# SCAN SHIFT
# Icarus runs on one thread, so the trace gets one too. Each run takes about 22 minutes.
.PHONY: scan-shift scan-shift-test
scan-shift: $(FINAL_DIR)/mvr.odb
	@mkdir -p $(FLOW_DIR)/logs
	NETLIST=$(FINAL_DIR)/mvr.v SCAN_SHIFT_DIR=$(FLOW_DIR)/scan_shift openroad -no_init -exit -threads 1 \
	    scripts/scan_shift.tcl > $(FLOW_DIR)/logs/scan_shift.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/scan_shift.log; exit 1)
	@grep '^scan_shift:' $(FLOW_DIR)/logs/scan_shift.log

# The shift must fail on chain 3 alone when that chain is cut in the middle.
scan-shift-test: $(FINAL_DIR)/mvr.odb
	@mkdir -p $(FLOW_DIR)/logs
	NETLIST=$(FINAL_DIR)/mvr.v BROKEN_NETLIST=$(FLOW_DIR)/tests/broken_chain.v openroad -no_init -exit -threads 1 \
	    tests/cases/broken_chain.tcl > $(FLOW_DIR)/logs/broken_chain.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/broken_chain.log; exit 1)
	@grep '^broken_chain:' $(FLOW_DIR)/logs/broken_chain.log
	@if NETLIST=$(FLOW_DIR)/tests/broken_chain.v SCAN_SHIFT_DIR=$(FLOW_DIR)/tests/scan_shift openroad -no_init -exit \
	    -threads 1 scripts/scan_shift.tcl > $(FLOW_DIR)/logs/scan_shift_broken.log 2>&1; then \
	    echo "scan-shift-test: the shift passed a broken chain"; exit 1; fi
	@grep '^scan_shift:' $(FLOW_DIR)/logs/scan_shift_broken.log
	@grep -Eq '^scan_shift: FAIL chain 3: .*[1-9][0-9]* (mismatches|X)' $(FLOW_DIR)/logs/scan_shift_broken.log
	@test `grep -c '^scan_shift: pass chain' $(FLOW_DIR)/logs/scan_shift_broken.log` -eq 7

# BAD INPUTS
# Each own check, run on a copy broken on purpose, must fail.
.PHONY: check-tests
check-tests: check-floorplan-test clock-report-test reset-check-test scan-shift-test views-test eco-check-test \
             bench-lanes-test

# MASKING REVISION
# The revision's RTL, model and bench are patches on the base (eco/). They are applied to a copy under build/eco/src,
# so that the base still builds from the committed files, and its sign-off runs from that copy.
ECO_SRC := build/eco/src
ECO_FILES := rtl tb model tests constraints signoff doc flow design.json

.PHONY: eco-src eco-function
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FILES) $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch

eco-function: eco-src
	cd $(ECO_SRC) && signoff run signoff/mvr_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(CURDIR)/build/signoff/eco_function
	cd $(ECO_SRC) && python3 $(CURDIR)/scripts/bench_lanes.py --lanes 8 --out $(CURDIR)/build/bench_lanes8_eco
