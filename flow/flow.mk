# Implementation flow: ORFS synthesis, then our own OpenROAD stages, each restartable from its database.

PROJECT_DIR := $(CURDIR)
FLOW_DIR := build/flow
ORFS_WORK := $(PROJECT_DIR)/$(FLOW_DIR)/orfs
SYNTH_RESULTS := $(FLOW_DIR)/orfs/results/asap7/mvr/base
RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

# One thread count for every tool.
export NUM_CORES := 8
export OMP_NUM_THREADS := 8

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
        PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
        OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
        DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

# CONTENT STAMPS
# A stamp is rewritten only when its file's content changes, so a stage reruns on new content and not on a touch.
stamp = $(patsubst %,$(FLOW_DIR)/stamps/%.md5,$(1))

$(FLOW_DIR)/stamps/%.md5: % flow-force
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: flow-force
flow-force:

# Runs one OpenROAD stage with its log and run time; on failure the log's end is shown. The third argument sets
# the environment of the run.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "flow: $(1)"
	@$(3) /usr/bin/time -f "$(1) %e s" -o $(FLOW_DIR)/logs/$(1).time $(OPENROAD) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || (tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@cat $(FLOW_DIR)/logs/$(1).time
endef

# SYNTHESIS
# Synthesis maps without ABC at a fixed period (flow/config.mk), so the SDC is read from the stages that time the
# design and is no input of this one.
$(SYNTH_RESULTS)/1_synth.odb: $(call stamp,flow/config.mk flow/synth.tcl rtl/files.f $(RTL_FILES))
	@mkdir -p $(FLOW_DIR)/logs
	@test -n "$(RTL_FILES)" || (echo "flow: rtl/files.f is missing"; exit 1)
	$(ORFS) clean_synth > /dev/null
	/usr/bin/time -f "synth %e s" -o $(FLOW_DIR)/logs/synth.time $(ORFS) synth > $(FLOW_DIR)/logs/synth.log 2>&1 \
	    || (tail -40 $(FLOW_DIR)/logs/synth.log; exit 1)
	@cat $(FLOW_DIR)/logs/synth.time

# The lane count is chosen from both sizes, so the count that the RTL does not default to is synthesised too, as a
# variant of its own.
RTL_LANES := $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/mvr.sv 2>/dev/null)
OTHER_LANES := $(if $(filter 8,$(RTL_LANES)),6,8)
LANES_STAT := $(FLOW_DIR)/orfs/reports/asap7/mvr/lanes$(OTHER_LANES)/synth_stat.txt

$(LANES_STAT): $(call stamp,flow/config.mk rtl/files.f $(RTL_FILES))
	@mkdir -p $(FLOW_DIR)/logs
	$(ORFS) FLOW_VARIANT=lanes$(OTHER_LANES) VERILOG_TOP_PARAMS="LANES $(OTHER_LANES)" clean_synth > /dev/null
	/usr/bin/time -f "synth lanes$(OTHER_LANES) %e s" -o $(FLOW_DIR)/logs/synth_lanes$(OTHER_LANES).time \
	    $(ORFS) FLOW_VARIANT=lanes$(OTHER_LANES) VERILOG_TOP_PARAMS="LANES $(OTHER_LANES)" synth \
	    > $(FLOW_DIR)/logs/synth_lanes$(OTHER_LANES).log 2>&1 || (tail -40 $(FLOW_DIR)/logs/synth_lanes$(OTHER_LANES).log; exit 1)

$(FLOW_DIR)/reports/synth_stat.txt: $(SYNTH_RESULTS)/1_synth.odb $(LANES_STAT) flow/synth_units.py
	@mkdir -p $(dir $@)
	python3 flow/synth_units.py LANES=$(RTL_LANES) $(FLOW_DIR)/orfs/reports/asap7/mvr/base/synth_stat.txt \
	    LANES=$(OTHER_LANES) $(LANES_STAT) > $@
	@cat $@

.PHONY: synth
synth: $(FLOW_DIR)/reports/synth_stat.txt

# SCAN, FLOORPLAN, POWER GRID
$(FLOW_DIR)/1_scan.odb: $(call stamp,$(SYNTH_RESULTS)/1_synth.odb flow/setup.tcl flow/scan.tcl)
	$(call run_stage,1_scan,flow/scan.tcl)
	@grep '^scan:' $(FLOW_DIR)/logs/1_scan.log

$(FLOW_DIR)/2_floorplan.odb: $(call stamp,$(FLOW_DIR)/1_scan.odb flow/setup.tcl flow/floorplan.tcl)
	$(call run_stage,2_floorplan,flow/floorplan.tcl)
	@grep '^floorplan:' $(FLOW_DIR)/logs/2_floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl)
	$(call run_stage,3_pdn,flow/pdn.tcl)

.PHONY: floorplan pdn
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb

# PLACEMENT
# Global placement is not timing-driven, so the constraints are no input of it.
$(FLOW_DIR)/4_global_place.odb: $(call stamp,$(FLOW_DIR)/3_pdn.odb flow/setup.tcl flow/global_place.tcl flow/scan_chains.tcl)
	$(call run_stage,4_global_place,flow/global_place.tcl)

$(FLOW_DIR)/5_repair.odb: $(call stamp,$(FLOW_DIR)/4_global_place.odb flow/setup.tcl flow/repair.tcl constraints/mvr.sdc)
	$(call run_stage,5_repair,flow/repair.tcl)

$(FLOW_DIR)/6_placed.odb: $(call stamp,$(FLOW_DIR)/5_repair.odb flow/setup.tcl flow/detail_place.tcl)
	$(call run_stage,6_placed,flow/detail_place.tcl)

$(FLOW_DIR)/reports/%_timing.txt: $(call stamp,flow/setup.tcl flow/report.tcl constraints/mvr.sdc) $(FLOW_DIR)/%.odb
	$(call run_stage,report_$*,flow/report.tcl,REPORT_STAGE=$*)
	@grep -E '^(timing|cells) ' $(FLOW_DIR)/logs/report_$*.log

$(FLOW_DIR)/reports/6_placed_layout.png: $(FLOW_DIR)/6_placed.odb flow/images.tcl
	@mkdir -p $(FLOW_DIR)/logs $(dir $@)
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -gui -exit flow/images.tcl \
	    > $(FLOW_DIR)/logs/images.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/images.log; exit 1)

.PHONY: place
place: $(FLOW_DIR)/reports/6_placed_timing.txt $(FLOW_DIR)/reports/6_placed_layout.png

# CI
# Synthesis through global placement, the flow's own checks, the floorplan check and the early sign-off.
.PHONY: flow-ci
flow-ci: $(FLOW_DIR)/4_global_place.odb
	$(call run_stage,ci_checks,flow/ci_checks.tcl)
	@grep '^ci:' $(FLOW_DIR)/logs/ci_checks.log
	@! grep -E '^\[WARNING STA-[0-9]+\].*(not found|matched no|no .* match)' $(FLOW_DIR)/logs/ci_checks.log
	$(call run_stage,check_floorplan,scripts/check_floorplan.tcl,CHECK_DB=$(FLOW_DIR)/4_global_place.odb)
	@grep '^check_floorplan:' $(FLOW_DIR)/logs/check_floorplan.log
	signoff run signoff/mvr.toml --early $(FLOW_DIR)/4_global_place.odb

# The floorplan check must reject a database with one bank flipped.
.PHONY: check-floorplan-test
check-floorplan-test: $(FLOW_DIR)/4_global_place.odb
	$(call run_stage,flipped_bank,tests/cases/flipped_bank.tcl)
	@grep '^flipped' $(FLOW_DIR)/logs/flipped_bank.log
	@if CHECK_DB=$(FLOW_DIR)/tests/flipped_bank.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/check_floorplan_flipped.log 2>&1; then \
	    echo "check-floorplan-test: the check passed a flipped bank"; exit 1; fi
	@grep 'check_floorplan: FAIL' $(FLOW_DIR)/logs/check_floorplan_flipped.log
