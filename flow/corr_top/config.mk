export DESIGN_NAME = corr_top
export DESIGN_NICKNAME = corr_top
export PLATFORM = ihp-sg13g2

export LEVEL_DIR = $(PROJECT_DIR)/flow/corr_top
export COMMON_DIR = $(PROJECT_DIR)/flow/common

# design: the partition is a hardened block. Synthesis takes it as a black box from its timing
# view once that exists, else from its RTL, so that the top synthesizes before the partition is routed.
PART_VIEW = $(wildcard $(PART_RESULTS)/corr_part_slow.lib)
export VERILOG_FILES = $(if $(PART_VIEW),$(filter-out %/corr_part.sv,$(LEVEL_FILES)),$(LEVEL_FILES))
export SYNTH_BLACKBOXES = $(if $(PART_VIEW),,corr_part)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/canonicalize.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/corr_top.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# views; the partition's own modules in the file list name the SRAMs, so synthesis reads their Liberty
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
# the partition's abstract with the gate area behind each input and the diffusion area on each output,
# so that the top's antenna repair sees the gates across the partition edge
export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_VIEW) $(SRAM_LIBS)
export ADDITIONAL_GDS = $(PART_RESULTS)/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_VIEW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(wildcard $(PART_RESULTS)/corr_part_fast.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(PART_RESULTS)/corr_part_typ.lib)
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_LIBS)

# synthesis: ABC maps with its own script for Liberty libraries at the clk_core period, which gave
# 4,300 fewer placed cells than the flow's area script (run top-11); ABC_AREA only names the script
# that the project's synthesis script takes out again
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# floorplan: 1,034 rows hold four partitions, three channels of 20.16 um and the peak band of 269.72 um
# with a 10 um halo above it, and the west column is 142.16 um wide beside the partitions' halo
# (2.50:1, 6.18 mm2)
export DIE_AREA = 0 0 1572.48 3931.20
export CORE_AREA = 10.08 11.34 1562.40 3919.86
export PARTITION_CHANNEL = 20.16
export FORMATTER_WIDTH = 60.0
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/parasitics.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/halos.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement: after global placement each unit moves into its part of the band or the column
# A lane's cells fill about 61% of its box, more than the target density, so the placer cannot reach
# its usual overflow of 0.1: in run top-17 it stalled at 0.11 and spread lane 0 to three times its
# wire length (442,000 um against 140,000 in run top-13, which ended at 0.099), and at a target of
# 0.70 it diverged (GPL-0305, run top-18). It stops at an overflow of 0.15 and legalization does the rest.
export PLACE_UNITS_TCL = $(LEVEL_DIR)/place_units.tcl
export BAND_DENSITY = 0.45
export BAND_OVERFLOW = 0.15
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/pre_detail_place.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/post_global_place.tcl
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100

# clock tree: built by the project's own script to the latency plan, so the tree builder is pointed at
# the two port nets, which by then have one sink each and are left alone
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets "clk_core pclk" -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# route and finish
# The repairs after global routing are left to the scripted ECO. With both corners in one session the
# divided clocks get the slow corner's latency at the fast one too, and hold repair chased misses that
# sign-off, one corner at a time, does not see (run top-08: stuck at -0.399 ns on the first scan flop
# of a lane for over half an hour, a few buffers an iteration).
export SKIP_INCREMENTAL_REPAIR = 1

# Antenna repair after detailed routing is left to the ECO as well: the flow's second detailed route,
# after 164 diodes, ran over half an hour on one thread in its fourth guide-tile iteration (run top-08).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
