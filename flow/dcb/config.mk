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

# partition abstract, placed views for now
export ADDITIONAL_LEFS = $(partition)/branch_pair.lef
export ADDITIONAL_SLOW_LIBS = $(partition)/branch_pair_slow.lib
export ADDITIONAL_FAST_LIBS = $(partition)/branch_pair_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# floorplan
# partitions of 1,519.68 x 929.88 um are stacked 20 um from the
# west die edge with 20 um channels, over a 40 um south strip and under a
# 100 um north strip. The east column is 200 um wide, because its logic
# (weighting, adder tree, normalizer, ranking and update) came to 354,000 um2
# in the first synthesis. The core starts 0.96 um from the west die edge and
# rows stop 1 um beside a partition, so the west strip rows are 18 um long,
# enough for one 16.8 um scan flop. Rows stop 10 um above and below a
# partition, which clears the channels. The channels need no placement
# blockage, and a blockage would be counted into the area of every fence.
export DIE_AREA = 0 0 1740.00 3919.86
export CORE_AREA = 0.96 3.78 1739.04 3916.08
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
export POST_DETAIL_PLACE_TCL = $(flow)/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1
