SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

export THREADS
BANK_DIR ?= build/pr_bank
export BANK_DIR

# The platform sets its own list after the design's, so the flow's list goes on make's command
# line. DFFHQx4 has no scan twin. Synthesis maps no SLVT cell at all, and timing repair swaps
# to SLVT only where a path needs it, which keeps SLVT below a quarter of the cells.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(BANK_DONT_USE) *_ASAP7_75t_SL
export BANK_DONT_USE

ORFS_BANK = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pr_bank/config.mk \
	WORK_HOME=$(abspath $(BANK_DIR))/synth NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(ORFS_ARGS)
OPENROAD = openroad -no_init -exit -threads $(THREADS)

BANK_RTL ?= $(wildcard rtl/pr_bank*.sv) rtl/pr_sram_index.sv rtl/pr_sram_bitmap.sv rtl/pr_clock_gate.sv
BANK_SETTINGS = flow/pr_bank/settings.tcl flow/scripts/libraries.tcl flow/scripts/constraints.tcl flow/scripts/supply_check.tcl
BANK_SDC = constraints/pr_bank_func.sdc constraints/pr_bank_shift.sdc

.PHONY: all
all: place-pr_bank

# CONTENT STAMPS

# A stage runs again only when the hash of its inputs changes. The inputs are its scripts,
# the settings, the constraints and the stamp of the stage before it. File dates play no part.
# $(call stage,NAME,INPUTS,OUTPUT,COMMAND)
define stage
	@mkdir -p $(BANK_DIR)/logs
	@cat $(2) | sha256sum | cut -d' ' -f1 > $(BANK_DIR)/$(1).inputs
	@if cmp -s $(BANK_DIR)/$(1).inputs $(BANK_DIR)/$(1).stamp && [ -e $(3) ]; then \
	    echo "$(1): inputs unchanged"; \
	    rm $(BANK_DIR)/$(1).inputs; \
	else \
	    echo "$(1): running"; \
	    rm -f $(BANK_DIR)/$(1).stamp; \
	    start=$$SECONDS; \
	    ( $(4) ) > $(BANK_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(BANK_DIR)/logs/$(1).log; exit 1; }; \
	    echo "$(1): done in $$((SECONDS - start)) s"; \
	    mv $(BANK_DIR)/$(1).inputs $(BANK_DIR)/$(1).stamp; \
	fi
endef

# PARTITION PR_BANK

.PHONY: synth-pr_bank
synth-pr_bank:
	$(call stage,1_synth,$(BANK_RTL) flow/pr_bank/config.mk constraints/pr_bank_func.sdc <(echo "$(SYNTH_DONT_USE)"),$(BANK_DIR)/1_synth.v,\
	    $(ORFS_BANK) clean_synth && $(ORFS_BANK) synth && \
	    cp $$($(ORFS_BANK) -s print-RESULTS_DIR | cut -d' ' -f2)/1_2_yosys.v $(BANK_DIR)/1_synth.v && \
	    $(ORFS_BANK) -s print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS \
	        print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TAP_CELL_NAME print-TIELO_CELL_AND_PORT print-TIEHI_CELL_AND_PORT print-PLATFORM_DIR \
	        | sed -E 's/^([A-Z_]+): *(.*)$$/set \1 {\2}/' > $(BANK_DIR)/platform.tcl)

.PHONY: floorplan-pr_bank
floorplan-pr_bank: synth-pr_bank
	$(call stage,2_1_floorplan,$(BANK_DIR)/1_synth.stamp flow/scripts/floorplan.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/2_1_floorplan.odb,$(OPENROAD) flow/scripts/floorplan.tcl)

.PHONY: tapcell-pr_bank
tapcell-pr_bank: floorplan-pr_bank
	$(call stage,2_2_tapcell,$(BANK_DIR)/2_1_floorplan.stamp flow/scripts/tapcell.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/2_2_tapcell.odb,$(OPENROAD) flow/scripts/tapcell.tcl)

.PHONY: pdn-pr_bank
pdn-pr_bank: tapcell-pr_bank
	$(call stage,2_3_pdn,$(BANK_DIR)/2_2_tapcell.stamp flow/scripts/pdn.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/2_3_pdn.odb,$(OPENROAD) flow/scripts/pdn.tcl)

.PHONY: scan-pr_bank
scan-pr_bank: pdn-pr_bank
	$(call stage,2_4_scan,$(BANK_DIR)/2_3_pdn.stamp flow/scripts/scan_replace.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/2_4_scan.odb,$(OPENROAD) flow/scripts/scan_replace.tcl)

.PHONY: global-place-pr_bank
global-place-pr_bank: scan-pr_bank
	$(call stage,3_global_place,$(BANK_DIR)/2_4_scan.stamp flow/scripts/global_place.tcl flow/scripts/port_registers.tcl flow/scripts/port_cone.tcl flow/scripts/scan_stitch.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/3_global_place.odb,$(OPENROAD) flow/scripts/global_place.tcl)

.PHONY: place-pr_bank
place-pr_bank: global-place-pr_bank
	$(call stage,3_place,$(BANK_DIR)/3_global_place.stamp flow/scripts/place.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/3_place.odb,$(OPENROAD) flow/scripts/place.tcl)

.PHONY: report-pr_bank
report-pr_bank: place-pr_bank
	$(call stage,3_report_func,$(BANK_DIR)/3_place.stamp flow/scripts/report.tcl $(BANK_SETTINGS) $(BANK_SDC),\
	    $(BANK_DIR)/reports/func.txt,MODE=func $(OPENROAD) flow/scripts/report.tcl)
	$(call stage,3_report_shift,$(BANK_DIR)/3_place.stamp flow/scripts/report.tcl $(BANK_SETTINGS) $(BANK_SDC),\
	    $(BANK_DIR)/reports/shift.txt,MODE=shift $(OPENROAD) flow/scripts/report.tcl)
	$(call stage,3_image,$(BANK_DIR)/3_place.stamp flow/scripts/image.py,\
	    $(BANK_DIR)/pr_bank_place.png,klayout -zz -r flow/scripts/image.py)

.PHONY: abstract-pr_bank
abstract-pr_bank: place-pr_bank
	$(call stage,abstract_slow,$(BANK_DIR)/3_place.stamp flow/scripts/abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/pr_bank_slow.lib,CORNERS=slow $(OPENROAD) flow/scripts/abstract.tcl)
	$(call stage,abstract_typical,$(BANK_DIR)/3_place.stamp flow/scripts/abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/pr_bank_typical.lib,CORNERS=typical $(OPENROAD) flow/scripts/abstract.tcl)
	$(call stage,abstract_fast,$(BANK_DIR)/3_place.stamp flow/scripts/abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/pr_bank_fast.lib,CORNERS=fast $(OPENROAD) flow/scripts/abstract.tcl)

# CLOCK TREE TO GDS

# These stages repair at both corners in one session, and each runs on its own set of cores.
BANK_CPUS ?= 0-$(shell expr $(THREADS) - 1)
OPENROAD_BACKEND = CORNERS="slow fast" taskset -c $(BANK_CPUS) $(OPENROAD)

.PHONY: cts-pr_bank
cts-pr_bank: place-pr_bank
	$(call stage,4_cts,$(BANK_DIR)/3_place.stamp flow/scripts/cts.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/4_cts.odb,$(OPENROAD_BACKEND) flow/scripts/cts.tcl)
	$(call stage,4_spares,$(BANK_DIR)/4_cts.stamp flow/scripts/spares.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/4_spares.odb,$(OPENROAD_BACKEND) flow/scripts/spares.tcl)

.PHONY: global-route-pr_bank route-pr_bank
global-route-pr_bank: cts-pr_bank
	$(call stage,5_1_global_route,$(BANK_DIR)/4_spares.stamp flow/scripts/global_route.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/5_1_global_route.odb,$(OPENROAD_BACKEND) flow/scripts/global_route.tcl)

route-pr_bank: global-route-pr_bank
	$(call stage,5_2_route,$(BANK_DIR)/5_1_global_route.stamp flow/scripts/detail_route.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/5_2_route.odb,$(OPENROAD_BACKEND) flow/scripts/detail_route.tcl)

.PHONY: final-pr_bank
final-pr_bank: route-pr_bank
	$(call stage,6_final,$(BANK_DIR)/5_2_route.stamp flow/scripts/final.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/6_final.spef,$(OPENROAD_BACKEND) flow/scripts/final.tcl)
	$(call stage,6_report_func,$(BANK_DIR)/6_final.stamp flow/scripts/final_report.tcl $(BANK_SETTINGS) $(BANK_SDC),\
	    $(BANK_DIR)/reports/final_func.txt,MODE=func $(OPENROAD_BACKEND) flow/scripts/final_report.tcl)
	$(call stage,6_report_shift,$(BANK_DIR)/6_final.stamp flow/scripts/final_report.tcl $(BANK_SETTINGS) $(BANK_SDC),\
	    $(BANK_DIR)/reports/final_shift.txt,MODE=shift $(OPENROAD_BACKEND) flow/scripts/final_report.tcl)
	$(call stage,6_image,$(BANK_DIR)/6_final.stamp flow/scripts/route_image.py,\
	    $(BANK_DIR)/pr_bank_route.png,klayout -zz -r flow/scripts/route_image.py)

.PHONY: gds-pr_bank
gds-pr_bank: final-pr_bank
	$(call stage,6_gds,$(BANK_DIR)/6_final.stamp flow/scripts/gds.py,\
	    $(BANK_DIR)/6_final.gds,FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/scripts/gds.py)

# Incremental route of a small change on the routed partition, with every other cell locked
# (flow/scripts/eco_route.tcl, runs/incremental_route.rst): 21 spare gates of slot 3 rewired
# into a chain and one scan flop added on an existing clock leaf. The hold repair as such a
# change (flow/scripts/timing_eco.tcl) left 3 M2 shorts, so it has no target.
.PHONY: eco-route-trial-pr_bank
eco-route-trial-pr_bank: final-pr_bank
	$(call stage,6_3_eco_route_trial,$(BANK_DIR)/6_final.stamp flow/scripts/eco_route.tcl tests/cases/eco_route_spares.tcl $(BANK_SETTINGS),\
	    $(BANK_DIR)/eco_trial/6_final.odb,ECO_DIR=$(BANK_DIR)/eco_trial ECO_CHANGE=tests/cases/eco_route_spares.tcl $(OPENROAD_BACKEND) flow/scripts/eco_route.tcl)

# Views after the tree, which let the top's tree be built before the partition is routed.
.PHONY: tree-views-pr_bank
tree-views-pr_bank: cts-pr_bank
	$(call stage,tree_views_slow,$(BANK_DIR)/4_spares.stamp flow/scripts/abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/tree_views/pr_bank_slow.lib,ABSTRACT_STAGE=4_spares CORNERS=slow $(OPENROAD) flow/scripts/abstract.tcl)
	$(call stage,tree_views_typical,$(BANK_DIR)/4_spares.stamp flow/scripts/abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/tree_views/pr_bank_typical.lib,ABSTRACT_STAGE=4_spares CORNERS=typical $(OPENROAD) flow/scripts/abstract.tcl)
	$(call stage,tree_views_fast,$(BANK_DIR)/4_spares.stamp flow/scripts/abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/tree_views/pr_bank_fast.lib,ABSTRACT_STAGE=4_spares CORNERS=fast $(OPENROAD) flow/scripts/abstract.tcl)

# The top reads these views from $(BANK_DIR)/views once the partition is routed. The placed
# abstract above stays for the landing checks, which stop at placement.
.PHONY: views-pr_bank
views-pr_bank: final-pr_bank
	$(call stage,views_slow,$(BANK_DIR)/6_final.stamp flow/scripts/final_abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/views/pr_bank_slow.lib,CORNERS=slow taskset -c $(BANK_CPUS) $(OPENROAD) flow/scripts/final_abstract.tcl)
	$(call stage,views_typical,$(BANK_DIR)/6_final.stamp flow/scripts/final_abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/views/pr_bank_typical.lib,CORNERS=typical taskset -c $(BANK_CPUS) $(OPENROAD) flow/scripts/final_abstract.tcl)
	$(call stage,views_fast,$(BANK_DIR)/6_final.stamp flow/scripts/final_abstract.tcl flow/scripts/view_fold.tcl flow/scripts/view_min.tcl flow/scripts/port_latency.tcl flow/scripts/port_cone.tcl $(BANK_SETTINGS) constraints/pr_bank_func.sdc,\
	    $(BANK_DIR)/views/pr_bank_fast.lib,CORNERS=fast taskset -c $(BANK_CPUS) $(OPENROAD) flow/scripts/final_abstract.tcl)

# FLOORPLAN CHECK

# The check must pass on the database that CI places, and must fail on a copy of it with one
# macro rotated.
CHECK_DB ?= $(BANK_DIR)/3_global_place.odb

.PHONY: check-floorplan
check-floorplan: global-place-pr_bank
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(CHECK_DB) ROTATED_DB=$(BANK_DIR)/rotated_macro.odb $(OPENROAD) tests/cases/rotated_macro.tcl
	! CHECK_DB=$(BANK_DIR)/rotated_macro.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BANK_DIR)/logs/check_rotated.log 2>&1
	grep "FAIL macro .* has orientation R180" $(BANK_DIR)/logs/check_rotated.log

# TOP LEVEL

-include flow/pr_engine/stages.mk

# Read through this Makefile, the top is synthesised after the partition's abstract. Read on
# its own, as the release script reads it, stages.mk takes the views from BANK_VIEWS.
synth-pr_engine: abstract-pr_bank

.PHONY: clean-pr_bank
clean-pr_bank:
	rm -rf $(BANK_DIR)

# HAND-OFF VIEWS

# GDS, LEF, Liberty by corner with its earliest-arc view, netlist, SPEF and SDC by mode and
# corner, for the base partition, the ECO partition and the top (Integration notes, Hand-off
# views). The top is taken from its last routed run, which this target never starts. The ECO
# partition is handed off once ECO_DIR holds its routed database. Until then the target says
# so, and fails only with HANDOFF_ECO=1.
HANDOFF = build/handoff
HANDOFF_CPUS ?= $(BANK_CPUS)
ECO_DIR ?= build/pr_bank_eco
HANDOFF_ECO ?= 0

.PHONY: handoff
handoff: gds-pr_bank views-pr_bank
	rm -rf $(HANDOFF)
	for level in pr_bank pr_engine pr_bank_eco; do \
	    HANDOFF=$(HANDOFF) HANDOFF_CPUS=$(HANDOFF_CPUS) ENGINE_DIR=$(ENGINE_DIR) ECO_DIR=$(ECO_DIR) \
	        HANDOFF_ECO=$(HANDOFF_ECO) FLOW_HOME=$(FLOW_HOME) scripts/handoff/level.sh $$level; \
	done

# RELEASE SIGN-OFF

# Rebuilds every level to GDS, then runs the sign-off command and the project's own checks.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# LANDING CHECKS

.PHONY: check
check:
	scripts/check.sh
