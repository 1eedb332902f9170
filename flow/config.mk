# Lonavala-VTX synthesis settings for OpenROAD-flow-scripts
PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME     = lonavala_vtx
export DESIGN_NICKNAME = lonavala_vtx
export PLATFORM        = asap7

# Sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/lonavala_vtx.func.sdc

# Arrays, mapped to flops before synthesis
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl

# Macros
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mapping
# Flops and clock buffers take the first threshold named. RVT stays in the list
# because the clock gate wrapper instantiates the RVT ICG.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
# Keep state machines in their RTL encoding, so that every flop keeps its RTL
# name and the rtl check can pair it by name
export SYNTH_ARGS             = -noabc -nofsm
# ABC's area script, which still maps for delay, gave this design 4% less cell
# area and 5% fewer cells than the speed script, and met timing at placement
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1
