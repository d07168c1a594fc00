# MASKING REVISION
MASK_DIR := build/eco/flow
MASK_SRC := build/eco/src
MASK_RESULTS := $(FLOW_DIR)/orfs/results/asap7/mvr/mask
MASK_LIBS := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT RVT,\
                 $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# The patched copy is synthesised as a variant of its own, with the base's settings and synthesis script, so that
# register names agree with the base netlist.
$(MASK_DIR)/1_2_yosys.v: $(call stamp,flow/config.mk flow/synth.tcl rtl/files.f $(RTL_FILES) eco/rtl.patch)
	@mkdir -p $(MASK_DIR)/logs
	$(MAKE) --no-print-directory eco-src
	$(ORFS) FLOW_VARIANT=mask VERILOG_FILES="$(addprefix $(PROJECT_DIR)/$(MASK_SRC)/,$(RTL_FILES))" clean_synth > /dev/null
	/usr/bin/time -f "synth mask %e s" -o $(MASK_DIR)/logs/synth.time \
	    $(ORFS) FLOW_VARIANT=mask VERILOG_FILES="$(addprefix $(PROJECT_DIR)/$(MASK_SRC)/,$(RTL_FILES))" synth \
	    > $(MASK_DIR)/logs/synth.log 2>&1 || (tail -40 $(MASK_DIR)/logs/synth.log; exit 1)
	@cat $(MASK_DIR)/logs/synth.time
	cp $(MASK_RESULTS)/1_2_yosys.v $@

.PHONY: mask-synth
mask-synth: $(MASK_DIR)/1_2_yosys.v

# NETLIST DIFFERENCE
# Both netlists are flattened with the database's hierarchy separator, so that cell names match its instances.
define netlist_json
	@mkdir -p $(MASK_DIR)/logs
	yosys -q -l $(MASK_DIR)/logs/$(notdir $(2)).log -p "read_liberty -lib $(MASK_LIBS); read_verilog $(1); \
	    hierarchy -top mvr; setattr -mod -unset keep_hierarchy; flatten -separator /; write_json $(2)"
endef

$(MASK_DIR)/base.json: $(SYNTH_RESULTS)/1_synth.odb
	$(call netlist_json,$(SYNTH_RESULTS)/1_2_yosys.v,$@)

$(MASK_DIR)/mask.json: $(MASK_DIR)/1_2_yosys.v
	$(call netlist_json,$<,$@)

$(MASK_DIR)/patch.tcl: $(MASK_DIR)/base.json $(MASK_DIR)/mask.json scripts/eco_patch.py
	python3 scripts/eco_patch.py $(MASK_DIR)/base.json $(MASK_DIR)/mask.json $@ --liberty $(MASK_LIBS) \
	    --endpoints $(MASK_DIR)/endpoints.txt > $(MASK_DIR)/logs/patch.log || (cat $(MASK_DIR)/logs/patch.log; exit 1)
	@grep -v '^eco_patch:   ' $(MASK_DIR)/logs/patch.log

.PHONY: mask-patch
mask-patch: $(MASK_DIR)/patch.tcl

# ECO ON THE ROUTED BASE
# The base's wires are extracted in a session of their own (flow/mask_spef.tcl), so that the masking stage keeps the
# clock wires as the router wrote them.
$(MASK_DIR)/eco/start.spef: $(call stamp,$(BASE_ECO_DB) flow/corners.tcl flow/mask_spef.tcl constraints/mvr.sdc)
	@mkdir -p $(MASK_DIR)/logs
	@echo "flow: mask start.spef"
	@/usr/bin/time -f "start.spef %e s" -o $(MASK_DIR)/logs/start_spef.time \
	    openroad -no_init -exit -threads 4 flow/mask_spef.tcl > $(MASK_DIR)/logs/start_spef.log 2>&1 \
	    || (tail -40 $(MASK_DIR)/logs/start_spef.log; exit 1)
	@cat $(MASK_DIR)/logs/start_spef.time

# The patch goes onto the base after its own post-route stage; every signal net and the clock leaves that gain a flop
# are routed again. The router takes every core but one, as in the base.
$(MASK_DIR)/11_eco_groute.odb: $(call stamp,$(BASE_ECO_DB) flow/corners.tcl flow/rvt.tcl flow/mask.tcl flow/se_split.tcl \
                                           flow/clock_wires.tcl constraints/mvr.sdc $(MASK_DIR)/eco/start.spef) \
                               $(MASK_DIR)/patch.tcl
	@mkdir -p $(MASK_DIR)/logs
	@echo "flow: mask 11_eco_groute"
	@OPENROAD_THREADS=$(ROUTE_CORES) /usr/bin/time -f "11_eco_groute %e s" -o $(MASK_DIR)/logs/11_eco_groute.time \
	    openroad -no_init -exit -threads $(ROUTE_CORES) flow/mask.tcl > $(MASK_DIR)/logs/11_eco_groute.log 2>&1 \
	    || (tail -40 $(MASK_DIR)/logs/11_eco_groute.log; exit 1)
	@cat $(MASK_DIR)/logs/11_eco_groute.time
	@grep -E '^mask' $(MASK_DIR)/logs/11_eco_groute.log

# The detailed route in a session of its own, with the base's script, among the kept clock wires.
$(MASK_DIR)/11_eco_route.odb: $(call stamp,$(MASK_DIR)/11_eco_groute.odb flow/corners.tcl flow/eco_route.tcl \
                                           flow/pin_access.tcl flow/clock_wires.tcl flow/clock_special.tcl \
                                           constraints/mvr.sdc)
	@echo "flow: mask 11_eco_route"
	@OPENROAD_THREADS=$(ROUTE_CORES) ECO_TAG=mask ECO_KEEP_CLOCKS=1 ECO_IN=$(MASK_DIR)/11_eco_groute.odb \
	    ECO_OUT=$(MASK_DIR)/11_eco_route.odb ECO_DIR=$(MASK_DIR) /usr/bin/time -f "11_eco_route %e s" \
	    -o $(MASK_DIR)/logs/11_eco_route.time \
	    openroad -no_init -exit -threads $(ROUTE_CORES) flow/eco_route.tcl > $(MASK_DIR)/logs/11_eco_route.log 2>&1 \
	    || (tail -40 $(MASK_DIR)/logs/11_eco_route.log; exit 1)
	@cat $(MASK_DIR)/logs/11_eco_route.time
	@grep -E '^mask' $(MASK_DIR)/logs/11_eco_route.log

# The route writes its marker report and SPEF file with its database.
$(MASK_DIR)/reports/11_eco_drc.rpt $(MASK_DIR)/eco/11_eco.spef: $(MASK_DIR)/11_eco_route.odb ;

# Markers that the route left between kept clock wires and the revision's new cells, and cells within spacing of a
# kept clock shape, cleared by moving those cells, and the drivers of pins over 95% of the slew limit resized, before
# every signal net is routed again from its guides among the kept clock wires (flow/mask_clear.tcl); with nothing to
# clear or resize the stage copies its inputs (Tcl's file copy keeps the input's date, hence the touch).
$(MASK_DIR)/11_eco_clear.odb: $(call stamp,$(MASK_DIR)/11_eco_route.odb $(MASK_DIR)/reports/11_eco_drc.rpt \
                                           $(MASK_DIR)/eco/11_eco.spef flow/corners.tcl flow/mask_clear.tcl \
                                           flow/pin_access.tcl flow/clock_wires.tcl flow/clock_special.tcl \
                                           flow/rvt.tcl flow/slew_resize.tcl constraints/mvr.sdc)
	@echo "flow: mask 11_eco_clear"
	@OPENROAD_THREADS=$(ROUTE_CORES) ECO_TAG=mask ECO_IN=$(MASK_DIR)/11_eco_route.odb \
	    ECO_DRC=$(MASK_DIR)/reports/11_eco_drc.rpt ECO_SPEF_IN=$(MASK_DIR)/eco/11_eco.spef \
	    ECO_OUT=$(MASK_DIR)/11_eco_clear.odb ECO_SPEF=$(MASK_DIR)/eco/11_eco_clear.spef ECO_DIR=$(MASK_DIR) \
	    /usr/bin/time -f "11_eco_clear %e s" -o $(MASK_DIR)/logs/11_eco_clear.time \
	    openroad -no_init -exit -threads $(ROUTE_CORES) flow/mask_clear.tcl > $(MASK_DIR)/logs/11_eco_clear.log 2>&1 \
	    || (tail -40 $(MASK_DIR)/logs/11_eco_clear.log; exit 1)
	@touch $@ $(MASK_DIR)/eco/11_eco_clear.spef
	@cat $(MASK_DIR)/logs/11_eco_clear.time
	@grep -E '^mask' $(MASK_DIR)/logs/11_eco_clear.log

# Timing and Vt swaps, with the base's script.
$(MASK_DIR)/11_eco.odb: $(call stamp,$(MASK_DIR)/11_eco_clear.odb flow/corners.tcl flow/rvt.tcl flow/eco_timing.tcl \
                                     flow/wire_patches.tcl flow/eco_vt.tcl constraints/mvr.sdc)
	@echo "flow: mask 11_eco"
	@ECO_TAG=mask ECO_IN=$(MASK_DIR)/11_eco_clear.odb ECO_SPEF=$(MASK_DIR)/eco/11_eco_clear.spef \
	    ECO_OUT=$(MASK_DIR)/11_eco.odb ECO_DIR=$(MASK_DIR) \
	    /usr/bin/time -f "11_eco %e s" -o $(MASK_DIR)/logs/11_eco.time \
	    openroad -no_init -exit -threads 8 flow/eco_timing.tcl > $(MASK_DIR)/logs/11_eco.log 2>&1 \
	    || (tail -40 $(MASK_DIR)/logs/11_eco.log; exit 1)
	@cat $(MASK_DIR)/logs/11_eco.time
	@grep -E '^mask' $(MASK_DIR)/logs/11_eco.log

# POST-ROUTE ELECTRICAL FIX
# If a pin is still over the slew or capacitance limit after the Vt swaps, the clearing stage runs again on the
# timing stage's database with no marker report (ECO_SLEW_TRIGGER=limit), resizes the drivers of the pins over 95%
# of the slew limit and routes every signal net again, and the timing stage follows, in a folder of their own. With
# nothing to fix, 11_eco_fix.odb is the timing stage's database.
MASK_FIX := $(MASK_DIR)/fix
mask_nothing_to_fix = grep -q '^mask 11_eco_clear: nothing to clear' $(MASK_FIX)/logs/11_eco_clear.log

$(MASK_FIX)/11_eco_clear.odb: $(call stamp,$(MASK_DIR)/11_eco.odb $(MASK_DIR)/eco/11_eco_clear.spef flow/corners.tcl \
                                          flow/mask_clear.tcl flow/pin_access.tcl flow/clock_wires.tcl \
                                          flow/clock_special.tcl flow/rvt.tcl flow/slew_resize.tcl constraints/mvr.sdc)
	@mkdir -p $(MASK_FIX)/logs $(MASK_FIX)/reports $(MASK_FIX)/eco
	@echo "flow: mask 11_eco_fix_clear"
	@OPENROAD_THREADS=$(ROUTE_CORES) ECO_TAG=mask ECO_IN=$(MASK_DIR)/11_eco.odb ECO_DRC= ECO_SLEW_TRIGGER=limit \
	    ECO_SPEF_IN=$(MASK_DIR)/eco/11_eco_clear.spef ECO_OUT=$@ ECO_SPEF=$(MASK_FIX)/eco/11_eco_clear.spef \
	    ECO_DIR=$(MASK_FIX) /usr/bin/time -f "11_eco_fix_clear %e s" -o $(MASK_FIX)/logs/11_eco_clear.time \
	    openroad -no_init -exit -threads $(ROUTE_CORES) flow/mask_clear.tcl > $(MASK_FIX)/logs/11_eco_clear.log 2>&1 \
	    || (tail -40 $(MASK_FIX)/logs/11_eco_clear.log; exit 1)
	@touch $@ $(MASK_FIX)/eco/11_eco_clear.spef
	@cat $(MASK_FIX)/logs/11_eco_clear.time
	@grep -E '^mask' $(MASK_FIX)/logs/11_eco_clear.log

$(MASK_DIR)/11_eco_fix.odb: $(call stamp,$(MASK_FIX)/11_eco_clear.odb flow/corners.tcl flow/rvt.tcl \
                                         flow/eco_timing.tcl flow/wire_patches.tcl flow/eco_vt.tcl constraints/mvr.sdc)
	@echo "flow: mask 11_eco_fix"
	@if $(mask_nothing_to_fix); then cp $(MASK_DIR)/11_eco.odb $@; \
	    echo "mask 11_eco_fix: nothing to fix, the timing stage's database taken"; else \
	    ECO_TAG=mask ECO_IN=$(MASK_FIX)/11_eco_clear.odb ECO_SPEF=$(MASK_FIX)/eco/11_eco_clear.spef ECO_OUT=$@ \
	    ECO_DIR=$(MASK_FIX) /usr/bin/time -f "11_eco_fix %e s" -o $(MASK_FIX)/logs/11_eco_fix.time \
	    openroad -no_init -exit -threads 8 flow/eco_timing.tcl > $(MASK_FIX)/logs/11_eco_fix.log 2>&1 \
	    || { tail -40 $(MASK_FIX)/logs/11_eco_fix.log; exit 1; }; \
	    cat $(MASK_FIX)/logs/11_eco_fix.time; grep -E '^mask' $(MASK_FIX)/logs/11_eco_fix.log; fi

.PHONY: mask-eco
mask-eco: $(MASK_DIR)/11_eco_fix.odb

# FINAL VIEWS AND GDS
MASK_FINAL := $(MASK_DIR)/final

$(MASK_FINAL)/mvr.odb: $(call stamp,$(MASK_DIR)/11_eco_fix.odb flow/corners.tcl flow/final.tcl)
	@mkdir -p $(MASK_DIR)/logs
	@echo "flow: mask final"
	@FINAL_INPUT=$(MASK_DIR)/11_eco_fix.odb FINAL_DIR=$(MASK_FINAL) /usr/bin/time -f "final %e s" \
	    -o $(MASK_DIR)/logs/10_final.time $(OPENROAD) flow/final.tcl > $(MASK_DIR)/logs/10_final.log 2>&1 \
	    || (tail -40 $(MASK_DIR)/logs/10_final.log; exit 1)
	@cat $(MASK_DIR)/logs/10_final.time
	@grep -E '^final' $(MASK_DIR)/logs/10_final.log

$(MASK_FINAL)/mvr.gds: $(MASK_FINAL)/mvr.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(MASK_FINAL)/klayout.lyt --lef-files $(FINAL_LEFS) --reference-dir $(MASK_FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mvr -rd in_def=$(MASK_FINAL)/mvr.def \
	    -rd in_files="$(FINAL_GDS)" -rd seal_file="" -rd out_file=$(MASK_FINAL)/mvr.gds \
	    -rd tech_file=$(MASK_FINAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(MASK_DIR)/logs/10_gds.log 2>&1 || (tail -20 $(MASK_DIR)/logs/10_gds.log; exit 1)
	@grep -E 'ERROR|WARNING' $(MASK_DIR)/logs/10_gds.log | sort | uniq -c | head

# Layout pictures of the revision, with the base's script.
$(MASK_DIR)/reports/10_final_layout.png: $(MASK_FINAL)/mvr.odb flow/final_images.tcl
	@mkdir -p $(MASK_DIR)/logs $(dir $@)
	IMAGES_DB=$(MASK_FINAL)/mvr.odb IMAGES_DIR=$(MASK_DIR)/reports QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(NUM_CORES) -gui -exit flow/final_images.tcl \
	    > $(MASK_DIR)/logs/final_images.log 2>&1 || (tail -20 $(MASK_DIR)/logs/final_images.log; exit 1)

.PHONY: mask-final
mask-final: $(MASK_FINAL)/mvr.gds $(MASK_DIR)/reports/10_final_layout.png
