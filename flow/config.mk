export PLATFORM = asap7
export DESIGN_NAME = mvr
export DESIGN_NICKNAME = mvr

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell cat $(PROJECT_DIR)/rtl/files.f))
export SDC_FILE = $(PROJECT_DIR)/constraints/mvr.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# SYNTHESIS
# The slow corner maps the logic. LVT comes first, so flops and clock buffers are LVT and SLVT is left to repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock full and half adder cells make ripple carries that miss 800 MHz at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Units stay separate modules, so that lanes are not merged and cells keep their unit in the name. Modules under
# 500 NAND2 equivalents are flattened into their parent, so adder trees and table entries optimise across their ports.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 500

# Register names survive flip-flop mapping (flow/synth.tcl wraps the flow's synthesis script).
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
