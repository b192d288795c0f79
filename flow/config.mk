export DESIGN_NAME = iq_crosspoint
export PLATFORM    = sky130hd

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/flow.sdc

# SRAM VIEWS
export SRAM_NAME      = sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_DIR       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
# Run-time copy without the 0.04 ns limit on address and mask pins, which no cell meets
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/build/views/$(SRAM_NAME)_TT_1p8V_25C.lib

# SYNTHESIS
# Keep the module hierarchy until mapping, so equal registers of different links are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
# The stock adder map gives ripple chains that are too slow at the slow corner
export ADDER_MAP_FILE    :=
export SYNTH_INSBUF       = 1
# ABC reads this figure as picoseconds, so every path counts as late and the
# mapping goes for delay. The clock itself is in the SDC.
export ABC_CLOCK_PERIOD_IN_PS = 12.4
