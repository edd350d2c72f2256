# The quorum bit 4 revision of pr_bank, made on a copy of the frozen base. Read with the
# project Makefile: make -f Makefile -f eco/eco.mk TARGET.

BASE_BANK_DIR ?= build/pr_bank
ECO_BANK_DIR ?= build/pr_bank_eco
ECO_SOURCES ?= build/eco/src
ECO_CPUS ?= 0-$(shell expr $(THREADS) - 1)

ECO_RTL_PATCH = eco/quorum_bit4.patch
ECO_BENCH_PATCH = $(wildcard eco/quorum_bit4_bench.patch)
ECO_CHANGE_SCRIPT = eco/quorum_bit4.tcl

# ORFS is called as a plain command, not through $(MAKE), so that make -n on these targets
# prints the synthesis instead of running it.
ORFS_BANK_ECO = taskset -c $(ECO_CPUS) make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/pr_bank_eco/config.mk WORK_HOME=$(abspath $(ECO_BANK_DIR))/synth \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
OPENROAD_ECO = taskset -c $(ECO_CPUS) $(OPENROAD)

# CONTENT STAMPS

# As the project's stage macro, with the folder as the first argument, so that no stamp or log
# of the ECO is written into the base's folder.
# $(call eco_stage,FOLDER,NAME,INPUTS,OUTPUT,COMMAND)
define eco_stage
	@mkdir -p $(1)/logs
	@cat $(3) | sha256sum | cut -d' ' -f1 > $(1)/$(2).inputs
	@if cmp -s $(1)/$(2).inputs $(1)/$(2).stamp && [ -e $(4) ]; then \
	    echo "$(2): inputs unchanged"; \
	    rm $(1)/$(2).inputs; \
	else \
	    echo "$(2): running"; \
	    rm -f $(1)/$(2).stamp; \
	    start=$$SECONDS; \
	    ( $(5) ) > $(1)/logs/$(2).log 2>&1 || { tail -n 30 $(1)/logs/$(2).log; exit 1; }; \
	    echo "$(2): done in $$((SECONDS - start)) s"; \
	    mv $(1)/$(2).inputs $(1)/$(2).stamp; \
	fi
endef

# PATCHED SOURCES

# The patches must apply exactly, without fuzz.
.PHONY: eco-sources
eco-sources:
	$(call eco_stage,build/eco,sources,$(sort $(wildcard rtl/*.sv tb/*)) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH),$(ECO_SOURCES)/rtl/pr_bank.sv,\
	    rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r rtl tb $(ECO_SOURCES)/ && \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(abspath $(ECO_RTL_PATCH)) \
	    $(if $(ECO_BENCH_PATCH),&& patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(abspath $(ECO_BENCH_PATCH))))

# SYNTHESIS

# The base's settings on the patched RTL. The netlist is what the ECO's layout is proved
# equivalent to.
.PHONY: synth-pr_bank_eco
synth-pr_bank_eco: eco-sources
	$(call eco_stage,$(ECO_BANK_DIR),1_synth,$(addprefix $(ECO_SOURCES)/,$(BANK_RTL)) flow/pr_bank_eco/config.mk flow/pr_bank/config.mk constraints/pr_bank_func.sdc <(echo "$(SYNTH_DONT_USE)"),$(ECO_BANK_DIR)/1_synth.v,\
	    $(ORFS_BANK_ECO) clean_synth && $(ORFS_BANK_ECO) synth && \
	    cp $$($(ORFS_BANK_ECO) -s print-RESULTS_DIR | cut -d' ' -f2)/1_2_yosys.v $(ECO_BANK_DIR)/1_synth.v)

# PHYSICAL ECO

# The base's routed database is only read. eco_route.tcl takes it from BASE_BANK_DIR and
# writes the ECO's database, DEF, netlist and summary into ECO_BANK_DIR. The later stages are
# the base's own scripts with BANK_DIR set to the ECO's folder.
.PHONY: eco-route-pr_bank
eco-route-pr_bank:
	@test -e $(BASE_BANK_DIR)/6_final.odb || { echo "no routed base in $(BASE_BANK_DIR)"; exit 1; }
	$(call eco_stage,$(ECO_BANK_DIR),6_eco_route,$(BASE_BANK_DIR)/6_final.stamp $(ECO_CHANGE_SCRIPT) flow/scripts/eco_route.tcl $(BANK_SETTINGS),\
	    $(ECO_BANK_DIR)/6_final.odb,BANK_DIR=$(BASE_BANK_DIR) ECO_DIR=$(ECO_BANK_DIR) ECO_CHANGE=$(ECO_CHANGE_SCRIPT) \
	    $(OPENROAD_ECO) flow/scripts/eco_route.tcl)

.PHONY: eco-final-pr_bank
eco-final-pr_bank: eco-route-pr_bank
	$(call eco_stage,$(ECO_BANK_DIR),6_eco_extract,$(ECO_BANK_DIR)/6_eco_route.stamp flow/scripts/extract.tcl $(BANK_SETTINGS),\
	    $(ECO_BANK_DIR)/6_final.spef,BANK_DIR=$(ECO_BANK_DIR) EXTRACT_DB=$(ECO_BANK_DIR)/6_final.odb \
	    EXTRACT_SPEF=$(ECO_BANK_DIR)/6_final.spef $(OPENROAD_ECO) flow/scripts/extract.tcl)
	$(call eco_stage,$(ECO_BANK_DIR),6_eco_report_func,$(ECO_BANK_DIR)/6_eco_extract.stamp flow/scripts/final_report.tcl $(BANK_SETTINGS) $(BANK_SDC),\
	    $(ECO_BANK_DIR)/reports/final_func.txt,BANK_DIR=$(ECO_BANK_DIR) MODE=func CORNERS="slow fast" $(OPENROAD_ECO) flow/scripts/final_report.tcl)
	$(call eco_stage,$(ECO_BANK_DIR),6_eco_report_shift,$(ECO_BANK_DIR)/6_eco_extract.stamp flow/scripts/final_report.tcl $(BANK_SETTINGS) $(BANK_SDC),\
	    $(ECO_BANK_DIR)/reports/final_shift.txt,BANK_DIR=$(ECO_BANK_DIR) MODE=shift CORNERS="slow fast" $(OPENROAD_ECO) flow/scripts/final_report.tcl)
	$(call eco_stage,$(ECO_BANK_DIR),6_eco_fire_paths,$(ECO_BANK_DIR)/6_eco_extract.stamp eco/fire_paths.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(ECO_BANK_DIR)/reports/fire_paths.txt,BANK_DIR=$(ECO_BANK_DIR) CORNERS="slow fast" $(OPENROAD_ECO) eco/fire_paths.tcl)

.PHONY: eco-gds-pr_bank
eco-gds-pr_bank: eco-route-pr_bank
	$(call eco_stage,$(ECO_BANK_DIR),6_eco_gds,$(ECO_BANK_DIR)/6_eco_route.stamp flow/scripts/gds.py,\
	    $(ECO_BANK_DIR)/6_final.gds,BANK_DIR=$(ECO_BANK_DIR) FLOW_HOME=$(FLOW_HOME) taskset -c $(ECO_CPUS) klayout -zz -r flow/scripts/gds.py)

ECO_VIEW_INPUTS = $(ECO_BANK_DIR)/6_eco_extract.stamp flow/scripts/final_abstract.tcl flow/scripts/view_fold.tcl \
	flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc

# One corner a session, as for the base's views.
.PHONY: eco-views-pr_bank
eco-views-pr_bank: eco-final-pr_bank
	$(call eco_stage,$(ECO_BANK_DIR),views_slow,$(ECO_VIEW_INPUTS),\
	    $(ECO_BANK_DIR)/views/pr_bank_slow.lib,BANK_DIR=$(ECO_BANK_DIR) CORNERS=slow $(OPENROAD_ECO) flow/scripts/final_abstract.tcl)
	$(call eco_stage,$(ECO_BANK_DIR),views_typical,$(ECO_VIEW_INPUTS),\
	    $(ECO_BANK_DIR)/views/pr_bank_typical.lib,BANK_DIR=$(ECO_BANK_DIR) CORNERS=typical $(OPENROAD_ECO) flow/scripts/final_abstract.tcl)
	$(call eco_stage,$(ECO_BANK_DIR),views_fast,$(ECO_VIEW_INPUTS),\
	    $(ECO_BANK_DIR)/views/pr_bank_fast.lib,BANK_DIR=$(ECO_BANK_DIR) CORNERS=fast $(OPENROAD_ECO) flow/scripts/final_abstract.tcl)

.PHONY: eco-pr_bank
eco-pr_bank: eco-route-pr_bank eco-final-pr_bank eco-gds-pr_bank eco-views-pr_bank

# THE TOP WITH THE REVISED PARTITION

# The top's routed database stays as the base build left it. Its GDS is streamed again with the
# revised partition's GDS in place of the base's.
ECO_ENGINE_DIR ?= build/pr_engine_eco

.PHONY: eco-gds-pr_engine
eco-gds-pr_engine: eco-gds-pr_bank
	@test -e build/pr_engine/final.def || { echo "no routed top in build/pr_engine"; exit 1; }
	$(call eco_stage,$(ECO_ENGINE_DIR),gds,build/pr_engine/final.stamp $(ECO_BANK_DIR)/6_eco_gds.stamp flow/scripts/top_gds.py,\
	    $(ECO_ENGINE_DIR)/pr_engine.gds,ENGINE_DIR=build/pr_engine BANK_GDS=$(abspath $(ECO_BANK_DIR))/6_final.gds \
	    GDS_OUT=$(abspath $(ECO_ENGINE_DIR))/pr_engine.gds FLOW_HOME=$(FLOW_HOME) taskset -c $(ECO_CPUS) klayout -zz -r flow/scripts/top_gds.py)
