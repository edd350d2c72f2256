SHELL = /bin/bash

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
ENGINE_CPUS ?= 0-$(shell expr $(THREADS) - 1)
ENGINE_DIR ?= build/pr_engine
BANK_VIEWS ?= $(abspath $(or $(BANK_DIR),build/pr_bank))

export FLOW_HOME
export ENGINE_DIR
export ENGINE_BUILD = $(abspath $(ENGINE_DIR))
export ENGINE_VARS = $(ENGINE_BUILD)/synth/objects/asap7/pr_engine/base/vars.tcl

# DFFHQx4 has no scan twin. The platform sets its own list after the design's, so this one
# goes on make's command line. Synthesis maps no SLVT, which is kept for timing repair, as in
# the partition.
ENGINE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ENGINE_SYNTH_DONT_USE = $(ENGINE_DONT_USE) *_ASAP7_75t_SL
export ENGINE_DONT_USE

ORFS_ENGINE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pr_engine/config.mk \
	WORK_HOME=$(ENGINE_BUILD)/synth NUM_CORES=$(THREADS) BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	DONT_USE_CELLS="$(ENGINE_SYNTH_DONT_USE)"
OPENROAD_ENGINE = taskset -c $(ENGINE_CPUS) openroad -no_init -exit -threads $(THREADS)

ENGINE_RTL = $(shell $(ORFS_ENGINE) -s print-VERILOG_FILES | cut -d' ' -f2-)
ENGINE_SDC ?= constraints/pr_engine_func.sdc
export ENGINE_SDC
ENGINE_SETUP = flow/scripts/top_setup.tcl $(ENGINE_SDC)

# A stage runs again only when the hash of its inputs changes: its script, the constraints and
# the stamp of the stage before it. File dates play no part.
# $(call engine_stage,NAME,INPUTS,OUTPUT,COMMAND)
define engine_stage
	@mkdir -p $(ENGINE_DIR)/logs
	@cat $(2) | sha256sum | cut -d' ' -f1 > $(ENGINE_DIR)/$(1).inputs
	@if cmp -s $(ENGINE_DIR)/$(1).inputs $(ENGINE_DIR)/$(1).stamp && [ -e $(3) ]; then \
	    echo "pr_engine $(1): inputs unchanged"; \
	    rm $(ENGINE_DIR)/$(1).inputs; \
	else \
	    echo "pr_engine $(1): running"; \
	    rm -f $(ENGINE_DIR)/$(1).stamp; \
	    start=$$SECONDS; \
	    ( $(4) ) > $(ENGINE_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(ENGINE_DIR)/logs/$(1).log; exit 1; }; \
	    echo "pr_engine $(1): done in $$((SECONDS - start)) s"; \
	    mv $(ENGINE_DIR)/$(1).inputs $(ENGINE_DIR)/$(1).stamp; \
	fi
endef

# TOP LEVEL PR_ENGINE

# ORFS appends to its dump of variables (vars.tcl), so the old dump goes first.
.PHONY: synth-pr_engine
synth-pr_engine:
	$(call engine_stage,synth,$(ENGINE_RTL) flow/pr_engine/config.mk $(ENGINE_SDC) $(BANK_VIEWS)/pr_bank.lef $(BANK_VIEWS)/pr_bank_slow.lib <(echo "$(ENGINE_SYNTH_DONT_USE)"),\
	    $(ENGINE_DIR)/synth.v,\
	    $(ORFS_ENGINE) clean_synth && rm -f $(ENGINE_VARS) && taskset -c $(ENGINE_CPUS) $(ORFS_ENGINE) synth vars && \
	    cp $$($(ORFS_ENGINE) -s print-RESULTS_DIR | cut -d' ' -f2)/1_2_yosys.v $(ENGINE_DIR)/synth.v)

.PHONY: floorplan-pr_engine
floorplan-pr_engine: synth-pr_engine
	$(call engine_stage,floorplan,$(ENGINE_DIR)/synth.stamp flow/scripts/top_floorplan.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/floorplan.odb,$(OPENROAD_ENGINE) flow/scripts/top_floorplan.tcl)

.PHONY: tap-pr_engine
tap-pr_engine: floorplan-pr_engine
	$(call engine_stage,tap,$(ENGINE_DIR)/floorplan.stamp flow/scripts/top_tap.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/tap.odb,$(OPENROAD_ENGINE) flow/scripts/top_tap.tcl)

.PHONY: pdn-pr_engine
pdn-pr_engine: tap-pr_engine
	$(call engine_stage,pdn,$(ENGINE_DIR)/tap.stamp flow/scripts/top_pdn.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/pdn.odb,$(OPENROAD_ENGINE) flow/scripts/top_pdn.tcl)

.PHONY: global-place-pr_engine
global-place-pr_engine: pdn-pr_engine
	$(call engine_stage,place_global,$(ENGINE_DIR)/pdn.stamp flow/scripts/top_place.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/place_global.odb,$(OPENROAD_ENGINE) flow/scripts/top_place.tcl)

.PHONY: scan-pr_engine
scan-pr_engine: global-place-pr_engine
	$(call engine_stage,scan,$(ENGINE_DIR)/place_global.stamp flow/scripts/top_scan.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/scan.odb,$(OPENROAD_ENGINE) flow/scripts/top_scan.tcl)

.PHONY: repair-pr_engine
repair-pr_engine: scan-pr_engine
	$(call engine_stage,repair,$(ENGINE_DIR)/scan.stamp flow/scripts/top_repair.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/repair.odb,$(OPENROAD_ENGINE) flow/scripts/top_repair.tcl)

.PHONY: place-pr_engine
place-pr_engine: repair-pr_engine
	$(call engine_stage,placed,$(ENGINE_DIR)/repair.stamp flow/scripts/top_detail.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/placed.odb,$(OPENROAD_ENGINE) flow/scripts/top_detail.tcl)

.PHONY: report-pr_engine
report-pr_engine: place-pr_engine
	$(call engine_stage,report,$(ENGINE_DIR)/placed.stamp flow/scripts/top_report.tcl $(ENGINE_SETUP),\
	    $(ENGINE_DIR)/reports/placed.txt,$(OPENROAD_ENGINE) flow/scripts/top_report.tcl)
	$(call engine_stage,image,$(ENGINE_DIR)/placed.stamp flow/scripts/top_image.py,\
	    $(ENGINE_DIR)/pr_engine_placed.png,klayout -zz -r flow/scripts/top_image.py)

# CLOCK TREE AND ROUTING

# The stages after placement read the partition's views with its clock tree: those written
# after its tree, or the routed ones in a release run. They read both corners, so both views
# are inputs.
BANK_LATE_VIEWS ?= $(BANK_VIEWS)
ENGINE_LATE_SETUP = $(ENGINE_SETUP) flow/scripts/top_stage_setup.tcl constraints/pr_engine_flow.sdc \
	$(BANK_LATE_VIEWS)/pr_bank_slow.lib $(BANK_LATE_VIEWS)/pr_bank_fast.lib \
	$(BANK_LATE_VIEWS)/pr_bank_slow_clock.tcl $(BANK_LATE_VIEWS)/pr_bank_fast_clock.tcl \
	$(wildcard $(BANK_LATE_VIEWS)/pr_bank_slow_min.lib $(BANK_LATE_VIEWS)/pr_bank_fast_min.lib)
OPENROAD_ENGINE_LATE = ENGINE_BANK_VIEWS=$(abspath $(BANK_LATE_VIEWS)) $(OPENROAD_ENGINE)

.PHONY: cts-pr_engine
cts-pr_engine: place-pr_engine
	$(call engine_stage,cts,$(ENGINE_DIR)/placed.stamp flow/scripts/top_cts.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/cts.odb,$(OPENROAD_ENGINE_LATE) flow/scripts/top_cts.tcl)

.PHONY: global-route-pr_engine
global-route-pr_engine: cts-pr_engine
	$(call engine_stage,global_route,$(ENGINE_DIR)/cts.stamp flow/scripts/top_global_route.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/global_route.odb,$(OPENROAD_ENGINE_LATE) flow/scripts/top_global_route.tcl)

.PHONY: route-pr_engine
route-pr_engine: global-route-pr_engine
	$(call engine_stage,route,$(ENGINE_DIR)/global_route.stamp flow/scripts/top_detail_route.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/route.odb,$(OPENROAD_ENGINE_LATE) flow/scripts/top_detail_route.tcl)

# The last setup and hold misses are mended on the routed database by threshold-voltage swaps,
# port and repeater clock buffers and hold buffers, routed incrementally. The parasitics come
# from an extraction session of its own, and a second round works on the first round's
# extraction. Two rounds then time the shift mode, list the cells on its hold paths below the margin, and slow them
# where the functional setup allows.
.PHONY: eco-pr_engine
eco-pr_engine: route-pr_engine
	$(call engine_stage,eco,$(ENGINE_DIR)/route.stamp flow/scripts/top_net_names.tcl flow/scripts/top_extract.tcl flow/scripts/top_eco.tcl \
	        flow/scripts/top_eco_procs.tcl flow/scripts/top_shift_probe.tcl flow/scripts/top_eco_shift.tcl constraints/pr_engine_shift.sdc $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/eco.odb,mkdir -p $(ENGINE_DIR)/eco && \
	    EXTRACT_DB=$(ENGINE_BUILD)/route.odb EXTRACT_SPEF=$(ENGINE_BUILD)/eco/route.spef $(OPENROAD_ENGINE_LATE) flow/scripts/top_extract.tcl && \
	    ENGINE_ECO_ROUND=1 $(OPENROAD_ENGINE_LATE) flow/scripts/top_eco.tcl && \
	    EXTRACT_DB=$(ENGINE_BUILD)/eco_1.odb EXTRACT_SPEF=$(ENGINE_BUILD)/eco/eco_1.spef $(OPENROAD_ENGINE_LATE) flow/scripts/top_extract.tcl && \
	    ENGINE_ECO_ROUND=2 $(OPENROAD_ENGINE_LATE) flow/scripts/top_eco.tcl && \
	    EXTRACT_DB=$(ENGINE_BUILD)/eco.odb EXTRACT_SPEF=$(ENGINE_BUILD)/eco/eco.spef $(OPENROAD_ENGINE_LATE) flow/scripts/top_extract.tcl && \
	    for round in 1 2; do \
	        ENGINE_SDC=constraints/pr_engine_shift.sdc $(OPENROAD_ENGINE_LATE) flow/scripts/top_shift_probe.tcl && \
	        $(OPENROAD_ENGINE_LATE) flow/scripts/top_eco_shift.tcl || exit 1; \
	    done)

# Late port registers that no tree net near them can bring to the mean get delay lines from an
# early clk net near them, on the ECO's routed result (top_eco_ports.tcl), in two rounds: the
# second works on the first round's extraction.
.PHONY: eco-ports-pr_engine
eco-ports-pr_engine: eco-pr_engine
	$(call engine_stage,eco_ports,$(ENGINE_DIR)/eco.stamp flow/scripts/top_net_names.tcl flow/scripts/top_eco_ports.tcl \
	        flow/scripts/top_eco_procs.tcl flow/scripts/port_cone.tcl flow/scripts/top_port_registers.tcl flow/scripts/top_extract.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/eco_ports.odb,ENGINE_PORTS_ROUND=1 $(OPENROAD_ENGINE_LATE) flow/scripts/top_eco_ports.tcl && \
	    EXTRACT_DB=$(ENGINE_BUILD)/eco_ports_1.odb EXTRACT_SPEF=$(ENGINE_BUILD)/eco/eco_ports_1.spef $(OPENROAD_ENGINE_LATE) flow/scripts/top_extract.tcl && \
	    ENGINE_PORTS_ROUND=2 $(OPENROAD_ENGINE_LATE) flow/scripts/top_eco_ports.tcl)

# Hold buffers on the delay lines' result, read on its own extraction, with no register moved
# (top_eco_hold.tcl): the port budgets that the lines move settle only there.
.PHONY: eco-hold-pr_engine
eco-hold-pr_engine: eco-ports-pr_engine
	$(call engine_stage,eco_hold,$(ENGINE_DIR)/eco_ports.stamp flow/scripts/top_net_names.tcl flow/scripts/top_eco_hold.tcl \
	        flow/scripts/top_eco_procs.tcl flow/scripts/port_cone.tcl flow/scripts/top_port_registers.tcl flow/scripts/top_extract.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/eco_hold.odb,EXTRACT_DB=$(ENGINE_BUILD)/eco_ports.odb EXTRACT_SPEF=$(ENGINE_BUILD)/eco/eco_ports.spef \
	        $(OPENROAD_ENGINE_LATE) flow/scripts/top_extract.tcl && \
	    $(OPENROAD_ENGINE_LATE) flow/scripts/top_eco_hold.tcl)

.PHONY: final-pr_engine
final-pr_engine: eco-hold-pr_engine
	$(call engine_stage,final,$(ENGINE_DIR)/eco_hold.stamp flow/scripts/top_final.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/final.odb,$(OPENROAD_ENGINE_LATE) flow/scripts/top_final.tcl)

# The partition is streamed as an instance of its own GDS once that exists.
BANK_GDS ?= $(abspath build/pr_bank/6_final.gds)
export BANK_GDS

.PHONY: gds-pr_engine
gds-pr_engine: final-pr_engine
	$(call engine_stage,gds,$(ENGINE_DIR)/final.stamp flow/scripts/top_gds.py $(wildcard $(BANK_GDS)),\
	    $(ENGINE_DIR)/pr_engine.gds,klayout -zz -r flow/scripts/top_gds.py)

.PHONY: final-report-pr_engine
final-report-pr_engine: gds-pr_engine
	$(call engine_stage,final_report_func,$(ENGINE_DIR)/final.stamp flow/scripts/top_final_report.tcl $(ENGINE_LATE_SETUP),\
	    $(ENGINE_DIR)/reports/final_func.txt,$(OPENROAD_ENGINE_LATE) flow/scripts/top_final_report.tcl)
	$(call engine_stage,final_report_shift,$(ENGINE_DIR)/final.stamp flow/scripts/top_final_report.tcl $(ENGINE_LATE_SETUP) constraints/pr_engine_shift.sdc,\
	    $(ENGINE_DIR)/reports/final_shift.txt,ENGINE_SDC=constraints/pr_engine_shift.sdc $(OPENROAD_ENGINE_LATE) flow/scripts/top_final_report.tcl)
	$(call engine_stage,routed_image,$(ENGINE_DIR)/final.stamp flow/scripts/top_routed_image.py,\
	    $(ENGINE_DIR)/pr_engine_routed.png,klayout -zz -r flow/scripts/top_routed_image.py)

# The floorplan picture reads the routed top and, for its SRAMs, the routed partition. It has
# no prerequisite, so that asking for it never starts a stage of either level.
.PHONY: top-picture-pr_engine
top-picture-pr_engine:
	$(call engine_stage,floorplan_picture,$(ENGINE_DIR)/final.stamp $(BANK_VIEWS)/6_final.stamp flow/scripts/top_floorplan_image.py,\
	    $(ENGINE_DIR)/pr_engine_floorplan.png,BANK_DIR=$(abspath $(BANK_VIEWS)) taskset -c $(ENGINE_CPUS) klayout -zz -r flow/scripts/top_floorplan_image.py)

.PHONY: clean-pr_engine
clean-pr_engine:
	rm -rf $(ENGINE_DIR)
