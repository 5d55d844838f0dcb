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
# Booth-encoded multipliers: the weighting's partial products took 11.6 ns of
# logic as an array of sg13g2_xnor2_1 cells (run t12) and about 9 ns so (run t14c)
export SYNTH_ARGS = -booth

# floorplan
# partitions of 1,519.68 x 929.88 um are stacked 60 um from the west die edge
# (DCB_WEST_STRIP) with channels of DCB_CHANNEL um, over a south strip of
# DCB_SOUTH_STRIP um and under the north strip, which takes the rest of the
# height. The east
# column is 400 um wide. The core starts 0.96 um from the west die edge and
# rows stop 1 um beside a partition, so the west strip rows are 58 um long.
# Rows stop 10 um above and below a partition.
# On a 200 um east column and a 20 um west strip, global routing asked Metal2
# for 130% of its capacity (run t6). A 400 um column took that to 56% and the
# overflow from 208,930 to 22,609 (run t7). Much of what was left lay in the
# west strip, filled to 49% by the input registers, whose nets then ran over
# the partitions' west edge, so the strip is 60 um wide. Weighting fences of
# 120 rows at full column width, or a lower placement density, spread the
# multipliers and made global routing worse (runs t8 and t9a).
# With a lane beside the fences, the column's overflow fell to 7,918 and the
# router pushed the rest into the 20 um channels (32,351, run t10a). The
# channels are 36 um, within the 40 um limit. Taking all of that height from
# the north strip (52.34 um) sent the register and BIST buses over u_pair0
# (run t12), so the south strip, which under the partitions holds only the
# test pins' buffers, gives 20 um of it and the north strip keeps 72.34 um.
# Weighting fences of 80 rows beside the lane hold each pair's multipliers
# closer together than 120 rows did: setup after repair at global routing
# went from -1.25 to -0.27 ns, and global routing used 22% of its capacity
# against 26% (runs t17 and t18).
export DIE_AREA = 0 0 1980.00 3919.86
export CORE_AREA = 0.96 3.78 1979.04 3916.08
export DCB_WEST_STRIP = 60
export DCB_CHANNEL = 36
export DCB_SOUTH_STRIP = 20
export DCB_WEIGHT_ROWS = 80
export DCB_LANE_WIDTH = 100
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(flow)/scan_replace.tcl
export IO_CONSTRAINTS = $(flow)/dcb/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow)/dcb/macros.tcl
export TAPCELL_TCL = $(flow)/cut_rows.tcl
export ROW_HALO = 1 10
export PDN_TCL = $(flow)/dcb/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
# wire resistance and capacitance of the estimate, fitted to extraction
# (layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(flow)/dcb/layer_rc.tcl
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.55
# Timing-driven global placement stops in its rebuffering (RSZ-2008, run
# t12). With the high-fanout nets held out of that repair it ran, but packed
# the column so that global routing overflowed over the partitions (run t16),
# and in run t17b it spread u_update so far that setup missed by 10.6 ns.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(flow)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(flow)/dcb/pre_resize.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 12
# The weighting fences are released at the first legalization (DCB_RELEASE_
# WEIGHT_FENCES, clear_partitions.tcl). Legalized inside its exclusive fence,
# weight_1 was packed into its corners and edges, 75% to 87% a ninth after
# placement and 89% to 97% after global routing, where the detailed router
# left 9,606 of its 9,772 markers after six passes (run t23e). Released, it
# keeps global placement's spread (20% to 60% a ninth after placement,
# 21% to 68% after the tree), and against t23e setup after the tree went
# from -0.91 to -0.31 ns, global routing needed 20.7% of the capacity against
# 22.4% and 3.79 against 4.08 m of wire, and setup after repair was met
# (+0.002 ns, run t27).
export DCB_RELEASE_WEIGHT_FENCES = 1
export PRE_DETAIL_PLACE_TCL = $(flow)/dcb/clear_partitions.tcl
export DCB_DETAIL_PLACE_HOOK = $(PRE_DETAIL_PLACE_TCL)
export FENCE_MARGIN = 10
# FENCE_JOIN_CONNECTED (join_fences.tcl) is not set: keeping repeaters that
# only pass a weighting fence out of it filled the fences evenly but cost
# 2.2 ns of setup after the tree and 0.5 ns after repair at global routing
# (run t22a against t22b).
export POST_DETAIL_PLACE_TCL = $(flow)/connect_supplies.tcl
export SKIP_REPORT_METRICS = 1
# repair keeps 25% from the slew and capacitance limits, because sign-off's
# extraction at the slow corner (max RC) gave up to 15% more load than the
# flow's estimate, and A_DOUT of the SRAMs (64 fF at the typical and fast
# corners) and some input buffers went over
export CAP_MARGIN = 25
export SLEW_MARGIN = 25

# clock tree
# The trunk (clock_trunk.tcl) is built before the tree builder, which then
# builds only below its taps, the clock gates and the AXI clock. Buffers of
# the trunk stand half a partition pitch apart (474.94 um, so that nodes meet
# the channels) on double-width wires, and the spine runs
# DCB_CLOCK_SPINE_OFFSET um inside the east die edge. At 240 um a stage took
# 0.12 ns and the far partition's pin came 1.4 ns after the root. After the tree, every
# tap is padded to one arrival (balance_clocks.tcl), a partition's clock pin
# earlier by the insertion delay that its timing view gives.
export PRE_CTS_TCL = $(flow)/dcb/clock_trunk.tcl
export DCB_CLOCK_STEP = 474.94
export DCB_CLOCK_SPINE_OFFSET = 10
export DCB_CLOCK_PAD_CELL = sg13g2_buf_2
export DCB_CLOCK_PAD_DELAY = 0.1
export DCB_CLOCK_COARSE_CELL = sg13g2_dlygate4sd3_1
export DCB_CLOCK_COARSE_DELAY = 0.6
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow)/post_cts.tcl
export DCB_TREE_HOOK = $(flow)/dcb/balance_clocks.tcl
export DCB_CLOCK_REPORT = $(flow)/dcb/report_clocks.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup repair cloned a clock gate and hung a register 1.5 mm away on the
# copy's new, untreed clock net (1.86 ns of clock slew, run t13).
export SKIP_GATE_CLONING = 1
export REMOVE_REBUFFER_CHAINS = 1

# routing
export MAKE_TRACKS = $(flow)/make_tracks.tcl
export FASTROUTE_TCL = $(flow)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(flow)/dcb/pre_global_route.tcl
# DCB_FENCE_ADJUSTMENT (flow/dcb/fastroute.tcl) is not set. With the
# partition's capacity in the weighting fences, or only less of Metal2 there
# (0.35 to 0.65), global routing did not converge: the upright wires of
# u_rank, u_update and the register file that cross weight_1 found no room in
# the lane (runs t23a to t23d).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Global routing stops on overflow, so that detailed routing starts only from
# a clean route. A guide on Metal1 to Metal5 over a partition stops the flow
# too, because those layers are the partition's own and the router then ran
# signal wires across its TopMetal1 straps (run t9).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export POST_GLOBAL_ROUTE_TCL = $(flow)/dcb/partition_guides.tcl
# The north strip's fence goes before detailed routing, so that the stage's
# antenna repair can legalise diodes beside the strip's pins (design review
# D26: on a rebuild one diode had no legal place, DPL-0036).
export PRE_DETAIL_ROUTE_TCL = $(flow)/dcb/release_north_strip.tcl

# ECO on the routed database ahead of the fill (eco_closure.tcl): setup, hold
# and electrical repair on sign-off's extraction, the changed nets rerouted.
# DCB_ECO_PAD_TAPS (padding the clock taps there too) is not set.
export PRE_FILLCELL_TCL = $(flow)/dcb/eco_closure.tcl
export DCB_ECO_ROUNDS = 3

# Last repairs on the routed and filled top (eco_final.tcl): the partitions'
# clock tap nets routed again without the trunk's rule, a buffer beside each
# driver of a pin over its limit, and cells sized up on the worst paths. The final stage drops FILL_CELLS, so
# the stage takes the fill cells under a name of its own.
export PRE_FINAL_REPORT_TCL = $(flow)/dcb/eco_final.tcl
# One pass took setup from -0.824 to -0.090 ns (run t33); a second found two
# more small drivers and read -0.099 ns (run t34).
export DCB_ECO_FINAL_PASSES ?= 1
# After the passes, cells on paths within this margin of a setup miss are
# sized up on the extraction. Sizing alone on t33's extraction read +0.054 ns
# at a margin of 0.05 and +0.119 ns at 0.2 (10 and 37 cells).
export DCB_ECO_SIZE_MARGIN ?= 0.2
# Sizing runs in up to two rounds, each kept only if it raises the routed
# worst slack (flow/dcb/eco_final.tcl). On the rebuild from synthesis the first round
# read +0.062 ns before its nets were routed again and -0.041 ns after, the
# second +0.150 and +0.080 ns; a third read +0.201 ns before routing and
# -0.067 ns after, with a flop's output over its capacitance limit (run t37).
# On t40 the first round took the routed slack from -0.407 to -0.244 ns and
# the second lowered it to -0.315 ns and was taken back. Without a round,
# the useful-skew step ended at -0.142 ns (t40); after one round it ended
# at +0.003 ns (a probe of the stage on t40's input at six threads, run
# record "Runs p16 and t40"), so one round runs.
export DCB_ECO_SIZE_ROUNDS ?= 1
# Delay cells that the final stage may put on a register's clock pin for
# useful skew, smallest first (eco_skew_registers in flow/eco_procs.tcl).
export DCB_SKEW_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# hold that a register with such a cell keeps at each data input, as
# HOLD_SLACK_MARGIN, which the flow does not set in the final stage
export DCB_SKEW_HOLD_MARGIN = 0.05
export DCB_FILL_CELLS = $(FILL_CELLS)
