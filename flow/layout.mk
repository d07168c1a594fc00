# CLOCK TREE
$(FLOW_DIR)/7_cts.odb: $(call stamp,$(FLOW_DIR)/6_placed.odb flow/corners.tcl flow/cts.tcl constraints/mvr.sdc)
	$(call run_stage,7_cts,flow/cts.tcl)
	@grep -E '^(cts:|timing|clock) ' $(FLOW_DIR)/logs/7_cts.log

.PHONY: cts
cts: $(FLOW_DIR)/7_cts.odb

# GLOBAL ROUTE
$(FLOW_DIR)/8_groute.odb: $(call stamp,$(FLOW_DIR)/7_cts.odb flow/corners.tcl flow/global_route.tcl constraints/mvr.sdc)
	$(call run_stage,8_groute,flow/global_route.tcl)
	@grep -E '^(groute|timing) ' $(FLOW_DIR)/logs/8_groute.log

$(FLOW_DIR)/reports/8_groute_congestion.png: $(FLOW_DIR)/8_groute.odb flow/groute_images.tcl
	@mkdir -p $(FLOW_DIR)/logs $(dir $@)
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -gui -exit flow/groute_images.tcl \
	    > $(FLOW_DIR)/logs/groute_images.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/groute_images.log; exit 1)

.PHONY: groute
groute: $(FLOW_DIR)/8_groute.odb $(FLOW_DIR)/reports/8_groute_congestion.png

# DETAILED ROUTE
# The router takes every core but one.
ROUTE_CORES := 14
$(FLOW_DIR)/9_droute.odb: $(call stamp,$(FLOW_DIR)/8_groute.odb flow/corners.tcl flow/detail_route.tcl)
	$(call run_stage,9_droute,flow/detail_route.tcl,OPENROAD_THREADS=$(ROUTE_CORES))
	@grep -E '^droute' $(FLOW_DIR)/logs/9_droute.log

.PHONY: droute
droute: $(FLOW_DIR)/9_droute.odb

# ECO ON THE ROUTED DATABASE
# Repairs the last picoseconds of setup and hold, and slew, on extracted parasitics, routes the block globally
# again, and routes it in detail in a second session, as stages 8 and 9 do. It runs alone: with the sign-off beside
# it the machine ran out of memory (run r07).
$(FLOW_DIR)/11_eco_groute.odb: $(call stamp,$(FLOW_DIR)/9_droute.odb flow/corners.tcl flow/eco.tcl flow/eco_skew.tcl flow/eco_leaves.tcl \
                                             flow/se_split.tcl \
                                             flow/eco_hold.tcl \
                                             constraints/mvr.sdc)
	$(call run_stage,11_eco_groute,flow/eco.tcl,OPENROAD_THREADS=$(ROUTE_CORES))
	@grep -E '^eco' $(FLOW_DIR)/logs/11_eco_groute.log

$(FLOW_DIR)/11_eco_route.odb: $(call stamp,$(FLOW_DIR)/11_eco_groute.odb flow/corners.tcl flow/eco_route.tcl \
                                           flow/pin_access.tcl constraints/mvr.sdc)
	$(call run_stage,11_eco_route,flow/eco_route.tcl,OPENROAD_THREADS=$(ROUTE_CORES) ECO_TAG=eco \
	    ECO_IN=$(FLOW_DIR)/11_eco_groute.odb ECO_OUT=$(FLOW_DIR)/11_eco_route.odb ECO_DIR=$(FLOW_DIR))
	@grep -E '^eco' $(FLOW_DIR)/logs/11_eco_route.log

# Timing and Vt swaps read the routed database and its SPEF file, in a session with no extraction.
$(FLOW_DIR)/11_eco.odb: $(call stamp,$(FLOW_DIR)/11_eco_route.odb flow/corners.tcl flow/rvt.tcl flow/eco_timing.tcl \
                                     flow/wire_patches.tcl flow/eco_vt.tcl constraints/mvr.sdc)
	$(call run_stage,11_eco,flow/eco_timing.tcl,ECO_TAG=eco ECO_IN=$(FLOW_DIR)/11_eco_route.odb \
	    ECO_OUT=$(FLOW_DIR)/11_eco.odb ECO_DIR=$(FLOW_DIR))
	@grep -E '^eco' $(FLOW_DIR)/logs/11_eco.log

# POST-ROUTE ELECTRICAL FIX
# If a pin is still over the slew or capacitance limit after the Vt swaps, the drivers of the pins over 95% of the
# slew limit are resized and the block is routed again, globally (flow/eco_fix.tcl), in detail (flow/eco_route.tcl)
# and timed with the Vt swaps (flow/eco_timing.tcl), in a folder of its own. With nothing to fix, each of the three
# stages takes its input, and 11_eco_fix.odb is the timing stage's database.
ECO_FIX := $(FLOW_DIR)/fix
BASE_ECO_DB := $(FLOW_DIR)/11_eco_fix.odb
eco_nothing_to_fix = grep -q '^eco 11_eco_fix: nothing to fix' $(ECO_FIX)/logs/11_eco_fix_groute.log

$(ECO_FIX)/11_eco_fix_groute.odb: $(call stamp,$(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/eco/11_eco.spef flow/corners.tcl \
                                              flow/rvt.tcl flow/wire_patches.tcl flow/slew_resize.tcl flow/eco_fix.tcl \
                                              constraints/mvr.sdc)
	@mkdir -p $(ECO_FIX)/logs $(ECO_FIX)/reports
	$(call run_stage,11_eco_fix_groute,flow/eco_fix.tcl,OPENROAD_THREADS=$(ROUTE_CORES) ECO_TAG=eco \
	    ECO_IN=$(FLOW_DIR)/11_eco.odb ECO_SPEF=$(FLOW_DIR)/eco/11_eco.spef ECO_OUT=$@ ECO_DIR=$(ECO_FIX))
	@cp $(FLOW_DIR)/logs/11_eco_fix_groute.log $(ECO_FIX)/logs/11_eco_fix_groute.log
	@grep -E '^eco' $(ECO_FIX)/logs/11_eco_fix_groute.log

$(ECO_FIX)/11_eco_fix_route.odb: $(call stamp,$(ECO_FIX)/11_eco_fix_groute.odb flow/corners.tcl flow/eco_route.tcl \
                                             flow/pin_access.tcl constraints/mvr.sdc)
	@if $(eco_nothing_to_fix); then cp $(ECO_FIX)/11_eco_fix_groute.odb $@; \
	    echo "eco 11_eco_fix_route: nothing to fix, input taken"; else \
	    OPENROAD_THREADS=$(ROUTE_CORES) ECO_TAG=eco ECO_IN=$(ECO_FIX)/11_eco_fix_groute.odb ECO_OUT=$@ \
	    ECO_DIR=$(ECO_FIX) /usr/bin/time -f "11_eco_fix_route %e s" -o $(ECO_FIX)/logs/11_eco_fix_route.time \
	    $(OPENROAD) flow/eco_route.tcl > $(ECO_FIX)/logs/11_eco_fix_route.log 2>&1 \
	    || { tail -40 $(ECO_FIX)/logs/11_eco_fix_route.log; exit 1; }; \
	    cat $(ECO_FIX)/logs/11_eco_fix_route.time; grep -E '^eco' $(ECO_FIX)/logs/11_eco_fix_route.log; fi

$(BASE_ECO_DB): $(call stamp,$(ECO_FIX)/11_eco_fix_route.odb flow/corners.tcl flow/rvt.tcl flow/eco_timing.tcl \
                             flow/wire_patches.tcl flow/eco_vt.tcl constraints/mvr.sdc)
	@if $(eco_nothing_to_fix); then cp $(FLOW_DIR)/11_eco.odb $@; \
	    echo "eco 11_eco_fix: nothing to fix, the timing stage's database taken"; else \
	    ECO_TAG=eco ECO_IN=$(ECO_FIX)/11_eco_fix_route.odb ECO_OUT=$@ ECO_DIR=$(ECO_FIX) \
	    /usr/bin/time -f "11_eco_fix %e s" -o $(ECO_FIX)/logs/11_eco_fix.time \
	    $(OPENROAD) flow/eco_timing.tcl > $(ECO_FIX)/logs/11_eco_fix.log 2>&1 \
	    || { tail -40 $(ECO_FIX)/logs/11_eco_fix.log; exit 1; }; \
	    cat $(ECO_FIX)/logs/11_eco_fix.time; grep -E '^eco' $(ECO_FIX)/logs/11_eco_fix.log; fi

.PHONY: eco
eco: $(BASE_ECO_DB)

# FINAL VIEWS AND GDS
# The GDS merge streams the DEF with the platform's layer map and the kit's cell layouts; the SRAM abstracts have no
# layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_DIR := $(FLOW_DIR)/final
# RVT comes in only through the ECO stage's hold swaps (flow/rvt.tcl).
FINAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
FINAL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

$(FINAL_DIR)/mvr.odb: $(call stamp,$(BASE_ECO_DB) flow/corners.tcl flow/final.tcl)
	$(call run_stage,10_final,flow/final.tcl,FINAL_INPUT=$(BASE_ECO_DB))
	@grep -E '^final' $(FLOW_DIR)/logs/10_final.log

$(FINAL_DIR)/mvr.gds: $(FINAL_DIR)/mvr.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL_DIR)/klayout.lyt --lef-files $(FINAL_LEFS) --reference-dir $(FINAL_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mvr -rd in_def=$(FINAL_DIR)/mvr.def \
	    -rd in_files="$(FINAL_GDS)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/mvr.gds \
	    -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	    > $(FLOW_DIR)/logs/10_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/10_gds.log; exit 1)
	@grep -E 'ERROR|WARNING' $(FLOW_DIR)/logs/10_gds.log | sort | uniq -c | head

$(FLOW_DIR)/reports/10_final_layout.png: $(FINAL_DIR)/mvr.odb flow/final_images.tcl
	@mkdir -p $(FLOW_DIR)/logs $(dir $@)
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -gui -exit flow/final_images.tcl \
	    > $(FLOW_DIR)/logs/final_images.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/final_images.log; exit 1)

.PHONY: final
final: $(FINAL_DIR)/mvr.gds $(FLOW_DIR)/reports/10_final_layout.png
