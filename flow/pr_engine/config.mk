export DESIGN_NAME = pr_engine
export PLATFORM = asap7
export WORK_HOME = $(CURDIR)/build/pr_engine/synth

# SOURCES

# The partition's RTL is not read. pr_bank is the cell of its abstract's Liberty view, which
# synthesis loads before the sources.
export VERILOG_FILES = rtl/pr_engine.sv \
                       rtl/pr_hit_filter.sv \
                       rtl/pr_spine_hit.sv \
                       rtl/pr_event_close.sv \
                       rtl/pr_road_merge.sv \
                       rtl/pr_axi_slave.sv \
                       rtl/pr_cfg_master.sv \
                       rtl/pr_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays stay registers under their own names, as the RTL names them. With memory
# inference, Yosys widened arrays such as end_count from 8 words of 14 bits to 2 of 56, and the
# register names no longer met the RTL's.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = constraints/pr_engine_func.sdc

# HARDENED PARTITION

BANK_VIEWS ?= $(CURDIR)/build/pr_bank
export ADDITIONAL_LEFS = $(BANK_VIEWS)/pr_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/pr_bank_slow.lib

# SYNTHESIS

# The partition's settings, so that both levels map alike.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
