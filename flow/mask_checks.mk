# MASKING REVISION CHECKS
# What the sign-off's frozen check cannot name, between the routed base that the revision starts from and the
# revision's final database: macro places, the M8/M9 mesh, scan chains, moved and added cells, and the wires of the
# clock nets.
ECO_CHECK_BASE ?= $(BASE_ECO_DB)
ECO_CHECK_DB ?= build/eco/flow/final/mvr.odb
ECO_CHECK_ENV = CHECK_BASE=$(ECO_CHECK_BASE) CHECK_DB=$(ECO_CHECK_DB)

.PHONY: eco-check eco-check-test eco-check-clock-test
eco-check: $(ECO_CHECK_BASE) $(ECO_CHECK_DB)
	$(call run_stage,check_eco,scripts/check_eco.tcl,$(ECO_CHECK_ENV))
	@grep '^check_eco:' $(FLOW_DIR)/logs/check_eco.log

# The check must reject a revision in which one snapshot RAM has moved by a single site.
eco-check-test: $(ECO_CHECK_BASE)
	$(call run_stage,moved_macro,tests/cases/moved_macro.tcl,CHECK_BASE=$(ECO_CHECK_BASE) MOVED_DB=$(FLOW_DIR)/tests/moved_macro.odb)
	@grep '^moved_macro:' $(FLOW_DIR)/logs/moved_macro.log
	@if CHECK_BASE=$(ECO_CHECK_BASE) CHECK_DB=$(FLOW_DIR)/tests/moved_macro.odb $(OPENROAD) scripts/check_eco.tcl \
	    > $(FLOW_DIR)/logs/check_eco_moved.log 2>&1; then \
	    echo "eco-check-test: the check passed a moved macro"; exit 1; fi
	@grep '^check_eco:' $(FLOW_DIR)/logs/check_eco_moved.log
	@grep -Eq '^check_eco: FAIL macros: .* 1 changed: [^ ]+ was fakeram7_64x256 ' $(FLOW_DIR)/logs/check_eco_moved.log \
	    || (echo "eco-check-test: the moved snapshot RAM was not reported"; exit 1)

# The check must reject a revision in which one clock net of the base has another wire.
eco-check-test: eco-check-clock-test
eco-check-clock-test: $(ECO_CHECK_BASE)
	$(call run_stage,moved_clock_wire,tests/cases/moved_clock_wire.tcl,CHECK_BASE=$(ECO_CHECK_BASE) MOVED_DB=$(FLOW_DIR)/tests/moved_clock_wire.odb)
	@grep '^moved_clock_wire:' $(FLOW_DIR)/logs/moved_clock_wire.log
	@if CHECK_BASE=$(ECO_CHECK_BASE) CHECK_DB=$(FLOW_DIR)/tests/moved_clock_wire.odb $(OPENROAD) scripts/check_eco.tcl \
	    > $(FLOW_DIR)/logs/check_eco_clock_wire.log 2>&1; then \
	    echo "eco-check-test: the check passed a rerouted clock net"; exit 1; fi
	@grep '^check_eco:' $(FLOW_DIR)/logs/check_eco_clock_wire.log
	@grep -Eq '^check_eco: FAIL clock_wires: .* 1 changed: [^ ]+ changed ' $(FLOW_DIR)/logs/check_eco_clock_wire.log \
	    || (echo "eco-check-test: the rerouted clock net was not reported"; exit 1)
