include flow/pr_bank/config.mk

# The ECO revision is synthesized with the base's settings from the patched copy of the RTL.
export WORK_HOME = $(CURDIR)/build/pr_bank_eco/synth

export VERILOG_FILES = build/eco/src/rtl/pr_bank.sv \
                       build/eco/src/rtl/pr_bank_index.sv \
                       build/eco/src/rtl/pr_bank_slot.sv \
                       build/eco/src/rtl/pr_bank_merge.sv \
                       build/eco/src/rtl/pr_bank_cfg.sv \
                       build/eco/src/rtl/pr_sram_index.sv \
                       build/eco/src/rtl/pr_sram_bitmap.sv \
                       build/eco/src/rtl/pr_clock_gate.sv
