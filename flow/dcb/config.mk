export DESIGN_NAME = dcb
export PLATFORM = ihp-sg13g2

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
flow := $(project)/flow
export DCB_FLOW = $(flow)
rtl := $(project)/rtl
partition := $(project)/build/branch_pair/results/ihp-sg13g2/branch_pair/base

# design, with the partition as a hardened block
export VERILOG_FILES ?= $(rtl)/dcb_pkg.sv $(rtl)/dcb_tables_pkg.sv $(rtl)/dcb_clock_gate.sv \
  $(filter-out $(rtl)/dcb.sv $(rtl)/dcb_pkg.sv $(rtl)/dcb_tables_pkg.sv $(rtl)/dcb_clock_gate.sv $(rtl)/dcb_sram_%.sv, \
    $(sort $(wildcard $(rtl)/dcb_*.sv))) $(rtl)/dcb.sv
export SDC_FILE = $(project)/constraints/dcb.sdc
export DCB_SDC = $(SDC_FILE)

# partition abstract and timing views of the routed partition, and its GDS
export ADDITIONAL_LEFS = $(partition)/branch_pair.lef
export ADDITIONAL_GDS = $(partition)/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(partition)/branch_pair_slow.lib
export ADDITIONAL_FAST_LIBS = $(partition)/branch_pair_fast.lib
export ADDITIONAL_TYP_LIBS = $(partition)/branch_pair_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# floorplan
# partitions of 1,519.68 x 929.88 um are stacked 60 um from the west die edge
# (DCB_WEST_STRIP) with 20 um channels, over a 40 um south strip and under a
# 100 um north strip. The east column is 400 um wide. The core starts 0.96 um
# from the west die edge and rows stop 1 um beside a partition, so the west
# strip rows are 58 um long. Rows stop 10 um above and below a partition,
# which clears the channels. The channels need no placement blockage, and a
# blockage would be counted into the area of every fence.
# On a 200 um east column and a 20 um west strip, global routing asked Metal2
# for 130% of its capacity (run t6). A 400 um column took that to 56% and the
# overflow from 208,930 to 22,609 (run t7). Much of what was left lay in the
# west strip, filled to 49% by the input registers, whose nets then ran over
# the partitions' west edge, so the strip is 60 um wide. Weighting fences of
# 120 rows, or a lower placement density, spread the multipliers and made
# global routing worse (runs t8 and t9a), so each fence keeps 80 rows (302 um).
export DIE_AREA = 0 0 1980.00 3919.86
export CORE_AREA = 0.96 3.78 1979.04 3916.08
export DCB_WEST_STRIP = 60
export DCB_WEIGHT_ROWS = 80
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(flow)/scan_replace.tcl
export IO_CONSTRAINTS = $(flow)/dcb/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow)/dcb/macros.tcl
export TAPCELL_TCL = $(flow)/cut_rows.tcl
export ROW_HALO = 1 10
export PDN_TCL = $(flow)/dcb/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(flow)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 12
export PRE_DETAIL_PLACE_TCL = $(flow)/dcb/clear_partitions.tcl
export DCB_DETAIL_PLACE_HOOK = $(PRE_DETAIL_PLACE_TCL)
export POST_DETAIL_PLACE_TCL = $(flow)/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1
# repair keeps 25% from the slew and capacitance limits, because sign-off's
# extraction at the slow corner (max RC) gave up to 15% more load than the
# flow's estimate, and A_DOUT of the SRAMs (64 fF at the typical and fast
# corners) and some input buffers went over
export CAP_MARGIN = 25
export SLEW_MARGIN = 25

# clock tree
# The partitions' timing views give their insertion delay
# (min_clock_tree_path and max_clock_tree_path on clk), which the tree
# builder allows for at their clock pins. Across the 3.9 mm die, buffers
# every 300 um put the top's registers within 0.6 ns of each other (p10 to
# p90) and of the partitions' registers; every 100 um or 200 um made the
# tree 0.4 ns longer for the same spread.
export PRE_CTS_TCL = $(flow)/dcb/pre_cts.tcl
export CTS_BUF_LIST = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow)/post_cts.tcl
export DCB_TREE_HOOK = $(flow)/dcb/balance_clocks.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing
export MAKE_TRACKS = $(flow)/make_tracks.tcl
export FASTROUTE_TCL = $(flow)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(flow)/dcb/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Global routing still leaves 19,437 of overflow in the weighting fences
# (run t9). The detailed router's first pass over that took 71 minutes on
# eight threads and left 137,954 violations, most of them shorts, so it is
# given one more pass (iterations 0 and 1) and sign-off reports what is left. Repair and antenna repair at global
# routing, and antenna repair after detailed routing, are skipped, since each
# incremental route of the congested design ran for many minutes on one
# thread.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
