export DESIGN_NAME = pr_bank
export PLATFORM = asap7
export WORK_HOME = $(CURDIR)/build/pr_bank/synth

# SOURCES

export VERILOG_FILES = rtl/pr_bank.sv \
                       rtl/pr_bank_index.sv \
                       rtl/pr_bank_slot.sv \
                       rtl/pr_bank_merge.sv \
                       rtl/pr_bank_cfg.sv \
                       rtl/pr_sram_index.sv \
                       rtl/pr_sram_bitmap.sv \
                       rtl/pr_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/pr_bank_func.sdc

# MACROS

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register file ships no layout, which would stop the GDS merge.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS

# Map at the slow corner. The first threshold voltage gives the flops and the clock buffers.
# SLVT is loaded for timing repair, but the flow's Makefile keeps it out of synthesis.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) and the mapping inside Yosys's own synth script are
# slower than ABC's mapping for delay at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Keep every module, so that slot logic keeps its instance names for placement and for the
# floorplan check, and equal registers of different slots are not merged.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
