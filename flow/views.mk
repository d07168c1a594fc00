# HAND-OFF VIEWS
# Written from the final database and the sign-off's extracted parasitics, so `make signoff` runs first. The timing
# models take functional mode at each corner, one session a corner. Any path can be set on make's command line.
VIEWS_DIR ?= build/views
VIEWS_NAME ?= mvr
VIEWS_DB ?= $(FINAL_DIR)/mvr.odb
VIEWS_GDS ?= $(FINAL_DIR)/mvr.gds
VIEWS_SPEF_DIR ?= build/signoff/mvr/parasitics
VIEWS_SDC ?= constraints/mvr.sdc
VIEWS_POWER ?= signoff/mvr.power.toml

# The supply pins are the straps under the bump pads, squares of this side (um) around the feed points.
VIEWS_PAD ?= 16
VIEWS_VT ?= LVT SLVT RVT
VIEWS_CORNERS := SS FF
VIEWS_SPEF_CORNERS := SS TT FF
VIEWS_MODES := func shift

VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEWS_SDC=$(VIEWS_SDC) \
            VIEWS_POWER=$(VIEWS_POWER) VIEWS_PAD=$(VIEWS_PAD) VIEWS_VT="$(VIEWS_VT)"
VIEWS_ABSTRACT := $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.lef .v _pg.v)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc)
VIEWS := $(VIEWS_DIR)/$(VIEWS_NAME).gds $(VIEWS_ABSTRACT) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

$(foreach corner,$(VIEWS_SPEF_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef):
	@echo "views: $@ is missing; the sign-off run extracts it"; exit 1

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_SPEFS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_ABSTRACT) &: $(VIEWS_DB) $(VIEWS_POWER) flow/views_abstract.tcl
	$(call run_stage,views_abstract,flow/views_abstract.tcl,$(VIEWS_ENV))
	@grep '^views_abstract:' $(FLOW_DIR)/logs/views_abstract.log

$(VIEWS_LIBS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_SDC) flow/views_model.tcl
	$(call run_stage,views_model_$*,flow/views_model.tcl,$(VIEWS_ENV) VIEWS_CORNER=$*)
	@grep '^views_model:' $(FLOW_DIR)/logs/views_model_$*.log

$(VIEWS_SDCS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF_DIR)/SS.spef $(VIEWS_SPEF_DIR)/FF.spef \
                                                 $(VIEWS_SDC) flow/views_sdc.tcl
	$(call run_stage,views_sdc_$*,flow/views_sdc.tcl,$(VIEWS_ENV) SIGNOFF_MODE=$*)
	@grep '^views_sdc:' $(FLOW_DIR)/logs/views_sdc_$*.log

VIEWS_CHECK_ENV = CHECK_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views views-test
views: $(VIEWS)
	$(call run_stage,check_views,scripts/check_views.tcl,$(VIEWS_CHECK_ENV))
	@grep '^check_views: pass' $(FLOW_DIR)/logs/check_views.log

# The check must reject an abstract with one west pin moved to the east edge, and a missing timing model.
views-test: views
	@mkdir -p $(VIEWS_DIR)/tests
	tclsh tests/cases/moved_pin.tcl $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/tests/moved_pin.lef
	@if $(VIEWS_CHECK_ENV) CHECK_LEF=$(VIEWS_DIR)/tests/moved_pin.lef $(OPENROAD) scripts/check_views.tcl \
	    > $(FLOW_DIR)/logs/check_views_moved.log 2>&1; then \
	    echo "views-test: the check passed a moved pin"; exit 1; fi
	@grep -E '^check_views: abstract pin .* lies on east .*, the port on west' $(FLOW_DIR)/logs/check_views_moved.log
	@grep '^check_views: FAIL' $(FLOW_DIR)/logs/check_views_moved.log
	@if $(VIEWS_CHECK_ENV) CHECK_LIBS=$(VIEWS_DIR)/tests/missing.lib $(OPENROAD) scripts/check_views.tcl \
	    > $(FLOW_DIR)/logs/check_views_missing.log 2>&1; then \
	    echo "views-test: the check passed a missing timing model"; exit 1; fi
	@grep '^check_views: FAIL' $(FLOW_DIR)/logs/check_views_missing.log
