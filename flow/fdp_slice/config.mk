# ----------------------------------------------------------------------------
# config.mk : synthesis settings of the slice
# ----------------------------------------------------------------------------

# Design
FDP_ROOT            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_NAME   = fdp_slice
export PLATFORM      = asap7
export VERILOG_FILES = $(addprefix $(FDP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FDP_ROOT)/designs/fdp_slice.json"))["files"]))'))
export SDC_FILE      = $(FDP_ROOT)/constraints/fdp_slice_func.sdc

# SRAM macros, kept as black boxes with the platform's views
FDP_MACROS            = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(FDP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FDP_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Front end and hierarchy
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Mapping
# Synthesis sets the clock at this size: no adder map, no ABC pass inside
# Yosys's own synth script, ABC's speed script once after it, and LVT ahead of
# RVT and SLVT, which keeps SLVT near a sixth of the cells (the first
# threshold also gives the flops and clock buffers).
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS  = 4096

# Run
export NUM_CORES           = 4
export SKIP_REPORT_METRICS = 1
