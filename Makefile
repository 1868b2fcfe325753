PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# a Python with the klayout module
PYTHON_EXE ?= /opt/eda/bin/python
NUM_CORES ?= 8
FLOW_VARIANT ?= base
BUILD_DIR ?= $(PROJECT_DIR)/build

# one file list per level, kept in the design descriptions
json_files = $(if $(wildcard $(PROJECT_DIR)/$(1)),$(shell cd $(PROJECT_DIR) && $(PYTHON) -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(1)"))["files"]))'))
PART_FILES ?= $(call json_files,designs/corr_part.json)
TOP_FILES ?= $(call json_files,design.json)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT)

PART_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/corr_part/config.mk \
	WORK_HOME=$(BUILD_DIR)/corr_part LEVEL_FILES="$(PART_FILES)"
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/corr_top/config.mk \
	WORK_HOME=$(BUILD_DIR)/corr_top LEVEL_FILES="$(TOP_FILES)" PART_RESULTS=$(PART_VIEWS) PART_LEF=$(PART_ANTENNA_LEF)

PART_RESULTS = $(BUILD_DIR)/corr_part/results/ihp-sg13g2/corr_part/$(FLOW_VARIANT)

# the top takes the partition's views from the partition run named by PART_VARIANT, by default
# the partition's ECO of the same variant
PART_VARIANT ?= $(FLOW_VARIANT)_eco
PART_VIEWS = $(BUILD_DIR)/corr_part/results/ihp-sg13g2/corr_part/$(PART_VARIANT)
TOP_RESULTS = $(BUILD_DIR)/corr_top/results/ihp-sg13g2/corr_top/$(FLOW_VARIANT)

.PHONY: synth-corr_part floorplan-corr_part place-corr_part cts-corr_part grt-corr_part route-corr_part finish-corr_part eco-corr_part \
	abstract-corr_part synth-corr_top floorplan-corr_top place-corr_top cts-corr_top grt-corr_top route-corr_top \
	finish-corr_top eco-corr_top eco-round1-corr_top eco-round2-corr_top eco-round3-corr_top eco-round4-corr_top eco-round5-corr_top clock-report-corr_top ci-flow ci-check early check-floorplan-corr_part check-floorplan-corr_top picture-corr_part picture-corr_top clean-corr_part clean-corr_top

# partition
synth-corr_part:
	$(PART_FLOW) synth

floorplan-corr_part:
	$(PART_FLOW) floorplan

place-corr_part:
	$(PART_FLOW) $(PART_RESULTS)/3_3_place_gp.odb
	cp $(PART_RESULTS)/3_3_place_gp.odb $(BUILD_DIR)/corr_part/placed.odb

cts-corr_part:
	$(PART_FLOW) cts

grt-corr_part:
	$(PART_FLOW) $(PART_RESULTS)/5_1_grt.odb

route-corr_part:
	$(PART_FLOW) route

finish-corr_part:
	$(PART_FLOW) finish

# scripted repairs on the routed partition, written as a variant of its own and finished from there
ECO_VARIANT ?= $(FLOW_VARIANT)_eco

eco-corr_part:
	$(PART_FLOW) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE=$(PART_RESULTS) ECO_HOLD_MARGIN=0.05 \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/corr_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(PART_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# LEF and one timing view a corner from the finished partition, each written in a session of its
# own, because with several corners loaded every view gets the slow corner's clock-to-output
ABSTRACT_SOURCE ?= 6_final

abstract-corr_part:
	$(PART_FLOW) FLOW_VARIANT=$(PART_VARIANT) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast do-generate_abstract
	$(PART_FLOW) FLOW_VARIANT=$(PART_VARIANT) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=typ do-generate_abstract
	$(PART_FLOW) FLOW_VARIANT=$(PART_VARIANT) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow do-generate_abstract

# top
synth-corr_top:
	$(TOP_FLOW) synth

floorplan-corr_top:
	$(TOP_FLOW) floorplan

place-corr_top:
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(BUILD_DIR)/corr_top/placed.odb

cts-corr_top:
	$(TOP_FLOW) cts

grt-corr_top:
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

route-corr_top:
	$(TOP_FLOW) route

finish-corr_top:
	$(TOP_FLOW) finish

# The flow's two-corner session mixes the corners in the input delays' reference latency and in the
# divided clocks' latency, so the top's hold repair takes a wider margin than the partition's: at
# 0.05 ns, input hold at the fast corner missed at sign-off (run top-04); at 0.15 ns one round met it.
TOP_ECO_HOLD_MARGIN ?= 0.15

# two rounds: the first on placement estimates, with hold; the second, closing round at the slow corner
# alone on an extraction at sign-off's maximum RC, for setup, slew and capacitance, without hold repair
eco-corr_top:
	$(MAKE) eco-round1-corr_top
	$(MAKE) eco-round2-corr_top
	$(MAKE) eco-round3-corr_top
	$(MAKE) eco-round4-corr_top
	$(MAKE) eco-round5-corr_top

eco-round1-corr_top:
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) ECO_SOURCE=$(TOP_RESULTS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_PARASITICS=placement ECO_SETUP_MARGIN=1.0 ECO_GLOBAL_ROUTE=full ECO_RECOVER_AREA=none \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/corr_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# the closing round on a routed variant: extraction at maximum RC in a session of its own, then the ECO
define closing_round
	ODB=$(TOP_RESULTS)_$(1)/6_final.odb OUT=$(TOP_RESULTS)_$(1)/6_final_max_rc.spef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		openroad -no_init -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/extract_max_rc.tcl
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_$(2) ECO_SOURCE=$(TOP_RESULTS)_$(1) ECO_HOLD_MARGIN=none \
		CORNERS=slow ECO_PARASITICS=max_rc ECO_SETUP_MARGIN=0.5 ECO_ISOLATE=$(3) ECO_RECOVER_AREA=$(4) ECO_RECOVER_GOAL=$(TOP_RECOVER_GOAL) \
		ECO_GLOBAL_ROUTE=$(5) ECO_FINE_TRIM=$(6) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/corr_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_$(2) do-6_report do-gds
endef

# The closing round runs three times: the cells that a round resizes move, their nets are rerouted,
# and sign-off read the canceller's path slower than the round's own timing did (run top-09: 0.64 ns
# after the first with 233 nets rerouted, 0.15 ns after the second with 21).
eco-round2-corr_top:
	$(call closing_round,eco,eco2,0,none,incremental,0)

eco-round3-corr_top:
	$(call closing_round,eco2,eco3,0,none,incremental,0)

# The third closing round also recovers area and trims the partition clock pins finer (closing.tcl).
# The recovery takes a cell one size down where its paths keep 0.6 ns of setup slack, above the
# closing margin of 0.5 ns, largest saving first, and ends at TOP_RECOVER_GOAL um2, so that the
# round's incremental route has a few hundred nets to route. Without a bound, 716 cells moved pins
# on 1,378 nets; the incremental route then risks the overfilled guides that stalled the first
# round's detailed route, and a new route of every net moved the partition clock pins by up to
# 0.17 ns, which the trim can only follow by delaying the others. The last round follows it: with
# the recovery in the last round, its route of 589 nets left one buffer at 306 fF against its
# 300 fF limit, where no later round could see it (run clean-09).
TOP_RECOVER_GOAL ?= 3000

# The last two closing rounds also isolate weak drivers of long nets on the paths still short of the
# margin (closing.tcl): after the third, sign-off read the canceller's path at -0.205 ns, against
# +0.149 ns in the round's own timing, with an xnor2_1 taking 0.88 ns on a 78 fF net (run top-09).
# Isolating them in the third round too lets the last round size the new buffers' paths on their
# extraction. Without pin swaps the closing rounds have only sizes to change on the path from the
# register hub to u_input.early, whose nor4_2, nor2_2 and o21ai_1 drive 92 to 143 fF (run clean-10).
eco-round4-corr_top:
	$(call closing_round,eco3,eco4,1,0.6,incremental,1)

eco-round5-corr_top:
	$(call closing_round,eco4,eco5,1,none,incremental,1)

# a copy of the partition's abstract with the gate area behind each input pin and the driver's diffusion
# area on each output pin, which the top reads, so that its antenna repair sees the partition's gates
# It is kept out of the partition's results folder, where the GDS merge would read it beside the abstract.
PART_ANTENNA_LEF = $(BUILD_DIR)/corr_part/antenna/$(PART_VARIANT)/corr_part_antenna.lef

.PHONY: part-antenna-lef
part-antenna-lef:
	mkdir -p $(dir $(PART_ANTENNA_LEF))
	$(PYTHON) $(PROJECT_DIR)/scripts/part_antenna_lef.py $(PART_VIEWS)/corr_part.lef $(PART_VIEWS)/6_final.def \
		$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PART_ANTENNA_LEF)

# the top's clock arrivals by group, one corner and mode per session
CLOCK_STAGE ?= 4_cts
CLOCK_CORNER ?= slow
CLOCK_MODE ?= func

clock-report-corr_top:
	$(TOP_FLOW) CORNERS=$(CLOCK_CORNER) CLOCK_ODB=$(TOP_RESULTS)/$(CLOCK_STAGE).odb \
		CLOCK_SDC=$(PROJECT_DIR)/constraints/corr_top.$(CLOCK_MODE).sdc CLOCK_SPEF=$(TOP_RESULTS)/$(CLOCK_STAGE).spef \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/corr_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CLOCK_STAGE)_$(CLOCK_MODE)_$(CLOCK_CORNER) run

# floorplan and scan targets on the placed databases; CHECK_SCAN=0 leaves the chains unchecked
CHECK_SCAN ?= 1
PART_ODB ?= $(BUILD_DIR)/corr_part/placed.odb
TOP_ODB ?= $(BUILD_DIR)/corr_top/placed.odb

check-floorplan-corr_part:
	$(PART_FLOW) CHECK_ODB=$(PART_ODB) CHECK_SCAN=$(CHECK_SCAN) \
		command OR_ARGS="-exit $(PROJECT_DIR)/scripts/check_floorplan.tcl"

check-floorplan-corr_top:
	$(TOP_FLOW) CHECK_ODB=$(TOP_ODB) CHECK_SCAN=$(CHECK_SCAN) \
		command OR_ARGS="-exit $(PROJECT_DIR)/scripts/check_floorplan.tcl"

# CI: partition through global placement, then its constraint, placement and supply checks
CI_ODB ?= $(BUILD_DIR)/corr_part/placed.odb
CI_SDC ?= $(PROJECT_DIR)/constraints/corr_part.func.sdc

ci-flow: place-corr_part
	$(MAKE) --no-print-directory ci-check

ci-check:
	$(PART_FLOW) CHECK_ODB=$(CI_ODB) CHECK_SDC=$(CI_SDC) \
		command OR_ARGS="-exit $(PROJECT_DIR)/flow/common/check_placed.tcl"

# early sign-off of both levels' constraints, on the placed partition and the synthesized top,
# each brought up to date first. Both run, and the target fails when either does.
EARLY_PART ?= $(BUILD_DIR)/corr_part/placed.odb
EARLY_TOP ?= $(TOP_RESULTS)/1_2_yosys.v

early:
	$(MAKE) --no-print-directory place-corr_part
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cd $(PROJECT_DIR); status=0; \
	signoff run signoff/corr_part.toml --early $(EARLY_PART) --out $(BUILD_DIR)/signoff/early_part || status=1; \
	signoff run signoff/corr_top.toml --early $(EARLY_TOP) --out $(BUILD_DIR)/signoff/early_top || status=1; \
	exit $$status


# layout pictures for the run records, rendered by klayout from a stage's DEF
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
RENDER = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/render_layout.py
PICTURE_STAGE ?= 3_place
PICTURE ?= $(PROJECT_DIR)/runs/images/$(PICTURE_STAGE).png

picture-corr_part:
	$(PART_FLOW) $(PICTURE_STAGE).odb.def
	$(RENDER) $(PART_RESULTS)/$(PICTURE_STAGE).odb.def $(PICTURE) $(KIT_LEFS) \
		$(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

picture-corr_top:
	$(TOP_FLOW) $(PICTURE_STAGE).odb.def
	$(RENDER) $(TOP_RESULTS)/$(PICTURE_STAGE).odb.def $(PICTURE) $(KIT_LEFS) $(PART_VIEWS)/corr_part.lef

clean-corr_part:
	rm -rf $(BUILD_DIR)/corr_part

clean-corr_top:
	rm -rf $(BUILD_DIR)/corr_top

# landing checks, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# the project's own sign-off scripts
include $(PROJECT_DIR)/mk/signoff_scripts.mk
include $(PROJECT_DIR)/mk/handoff.mk

# every level from the RTL to GDS, ECOs and views included, then the sign-off command on each level
# and the project's own scripts; each step runs, and the target fails when any of them does
TOP_FINAL = $(BUILD_DIR)/corr_top/results/ihp-sg13g2/corr_top/$(FLOW_VARIANT)_eco5

.PHONY: signoff layouts handoff abstract-corr_top
# Each step after the flow's own is redone only when its source is newer, so that make handoff after
# make signoff reuses the layouts; the flow's steps follow their own prerequisites.
layouts:
	$(MAKE) --no-print-directory finish-corr_part
	$(MAKE) --no-print-directory $(PART_ANTENNA_LEF)
	$(MAKE) --no-print-directory finish-corr_top
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds

$(PART_VIEWS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco-corr_part

$(PART_VIEWS)/corr_part_slow.lib: $(PART_VIEWS)/6_final.gds
	$(MAKE) --no-print-directory abstract-corr_part

$(PART_ANTENNA_LEF): $(PART_VIEWS)/corr_part_slow.lib
	$(MAKE) --no-print-directory part-antenna-lef

$(TOP_RESULTS)_eco/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory eco-round1-corr_top

$(TOP_RESULTS)_eco2/6_final.gds: $(TOP_RESULTS)_eco/6_final.gds
	$(MAKE) --no-print-directory eco-round2-corr_top

$(TOP_RESULTS)_eco3/6_final.gds: $(TOP_RESULTS)_eco2/6_final.gds
	$(MAKE) --no-print-directory eco-round3-corr_top

$(TOP_RESULTS)_eco4/6_final.gds: $(TOP_RESULTS)_eco3/6_final.gds
	$(MAKE) --no-print-directory eco-round4-corr_top

$(TOP_FINAL)/6_final.gds: $(TOP_RESULTS)_eco4/6_final.gds
	$(MAKE) --no-print-directory eco-round5-corr_top

signoff: layouts
	cd $(PROJECT_DIR); status=0; \
	signoff run signoff/corr_part.toml || status=1; \
	signoff run signoff/corr_top.toml || status=1; \
	$(MAKE) --no-print-directory signoff-scripts OWN_TOP=$(TOP_FINAL) || status=1; \
	$(MAKE) --no-print-directory strict-antenna-corr_part || status=1; \
	$(MAKE) --no-print-directory strict-antenna-corr_top || status=1; \
	scripts/fourstate.sh || status=1; \
	$(PYTHON) scripts/scan_shift.py corr_part $(PART_VIEWS)/6_final.v --chains $(PART_RESULTS)/scan_chains.tsv || status=1; \
	$(PYTHON) scripts/scan_shift.py corr_top $(TOP_FINAL)/6_final.v --chains $(TOP_RESULTS)/scan_chains.tsv \
		--part-netlist $(PART_VIEWS)/6_final.v --part-chains $(PART_RESULTS)/scan_chains.tsv || status=1; \
	exit $$status

# the stricter antenna deck on each level's final GDS, its marks named by cell from the DEF
STRICT_THREADS ?= 4
STRICT_ANTENNA = $(PYTHON_EXE) $(PROJECT_DIR)/scripts/strict_antenna.py

.PHONY: strict-antenna-corr_part strict-antenna-corr_top
strict-antenna-corr_part:
	$(STRICT_ANTENNA) $(PART_VIEWS)/6_final.gds $(PART_VIEWS)/6_final.def corr_part $(OWNCHECKS)/strict_corr_part \
		--threads $(STRICT_THREADS) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
		--lef $(SRAM_LEF_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

strict-antenna-corr_top:
	$(STRICT_ANTENNA) $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.def corr_top $(OWNCHECKS)/strict_corr_top \
		--threads $(STRICT_THREADS) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PART_VIEWS)/corr_part.lef

# the top's abstract for chip integration, one corner per session
abstract-corr_top:
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco5 ABSTRACT_SOURCE=6_final CORNERS=fast do-generate_abstract
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco5 ABSTRACT_SOURCE=6_final CORNERS=typ do-generate_abstract
	$(TOP_FLOW) FLOW_VARIANT=$(FLOW_VARIANT)_eco5 ABSTRACT_SOURCE=6_final CORNERS=slow do-generate_abstract

# hand-off views of both levels, their constraints and the crossing report of the flat timing at
# both corners, then the read-back of the top's views against its sign-off figures
HANDOFF = $(BUILD_DIR)/handoff

handoff: layouts abstract-corr_top
	$(MAKE) --no-print-directory signoff-scripts OWN_TOP=$(TOP_FINAL)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-readback
