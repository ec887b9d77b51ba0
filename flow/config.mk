# ORFS synthesis settings, read through DESIGN_CONFIG by the project Makefile

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = qe_engine
export DESIGN_NICKNAME = qe_engine
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_memories.tcl

# corner and threshold voltages
# The first flavour gives the flops and clock buffers. ABC takes SLVT only
# where a path needs it, and the requirements cap it at 35% of the cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping
# The stock map of full and half adders (FAx1, HAxp5) gives slow carry
# chains at this clock, so ABC maps the adders itself.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909

# The netlist is kept flat, so that every instance keeps its dotted
# hierarchical name (u_ingress.u_buffer0.u_macro) in the layout that
# sign-off reads.
export SYNTH_HIERARCHICAL = 0

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
