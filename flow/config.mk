# ORFS design configuration for fec_rx (synthesis only)
export DESIGN_NAME = fec_rx
export PLATFORM    = asap7

FEC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# sources
FEC_RTL ?= $(FEC_ROOT)/rtl/fec_pkg.sv $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(FEC_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(FEC_RTL)
FEC_SDC ?= constraints/fec_rx_func.sdc
export SDC_FILE      = $(FEC_ROOT)/$(FEC_SDC)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS   = --unroll-limit=100000

# macros: the fakeregfiles have a typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# libraries: slow corner, LVT for flops and most logic, SLVT where ABC needs speed
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping: no stock adder map, and ABC maps the logic for delay. The flow's ABC script reads no
# clock period, so ABC_CLOCK_PERIOD_IN_PS is passed on but gives the same netlist at 1000 and
# 1066.667 ps (run 010).
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA      ?= 0
FEC_SYNTH_PERIOD ?= 1066.667
export ABC_CLOCK_PERIOD_IN_PS = $(FEC_SYNTH_PERIOD)

# flat netlist whose register names keep the RTL's hierarchy (u_window.syn_q[3][16])
export SYNTH_HIERARCHICAL = 0
