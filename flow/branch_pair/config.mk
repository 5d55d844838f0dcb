export DESIGN_NAME = branch_pair
export PLATFORM = ihp-sg13g2

project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
flow := $(project)/flow
rtl := $(project)/rtl
sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macros := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# design
export VERILOG_FILES ?= $(rtl)/dcb_pkg.sv $(rtl)/dcb_tables_pkg.sv \
  $(rtl)/dcb_sram_512x32.sv $(rtl)/dcb_sram_256x48.sv $(rtl)/dcb_clock_gate.sv \
  $(sort $(wildcard $(rtl)/bp_*.sv)) $(rtl)/branch_pair.sv
export SDC_FILE = $(project)/constraints/branch_pair.sdc
export DCB_SDC = $(SDC_FILE)

# macros, slow and fast views read where the kit keeps them
export ADDITIONAL_LEFS = $(foreach m,$(macros),$(sram)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(macros),$(sram)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(macros),$(sram)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# the cosine, coefficient and arctangent tables are read-only, so they map to
# logic and not to flops.
export SYNTH_MEMORY_MAX_BITS = 16384

# floorplan
# The synthesis of the timing-closed RTL gives 495,899 um2 of standard cells
# with scan flops at the start of placement (run p2), so 52% needs 953,652 um2
# of rows outside the macros and their halos. The core keeps its 1,500 um
# width and grows to 240 rows (907.20 um); the eight rows added to the 232 of
# the first sizing lie in the central band and are 1,500 um long.
export DIE_AREA = 0 0 1519.68 929.88
export CORE_AREA = 9.60 11.34 1509.60 918.54
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(flow)/scan_replace.tcl
export IO_CONSTRAINTS = $(flow)/branch_pair/pins.tcl
export MACRO_PLACEMENT_TCL = $(flow)/branch_pair/macros.tcl
export TAPCELL_TCL = $(flow)/cut_rows.tcl
export ROW_HALO = 5 2
export PDN_TCL = $(flow)/branch_pair/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# with the fences, routability mode started while the core was still at 97%
# overflow and left the cells in a few clumps, so it stays off.
export PLACE_DENSITY = 0.70
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(flow)/scan_stitch.tcl
export SCAN_CHAINS = 3
export PRE_DETAIL_PLACE_TCL = $(flow)/join_fences.tcl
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
# Each SRAM macro and its capture flops hang under one buffer of their own
# (design review R9). The tree builder skips a net that already drives one
# of its own buffer masters, so its list holds only sg13g2_buf_16 and the
# macros' buffers are sg13g2_buf_8. Liberty's fanout limit of 8 binds the
# tree's leaves too.
export PRE_CTS_TCL = $(flow)/macro_clock_leaves.tcl
export CTS_BUF_LIST = sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# the port budgets follow the tree: the SDC is read again after it, and
# repair runs then (flow/post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# repeaters on every wire over 600 um after the tree (flow/post_cts.tcl)
export DCB_MAX_WIRE_LENGTH = 600

# routing
export MAKE_TRACKS = $(flow)/make_tracks.tcl
export FASTROUTE_TCL = $(flow)/fastroute.tcl
# antenna diodes at the inputs and SRAM pins (flow/branch_pair/antennas.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(flow)/branch_pair/pre_global_route.tcl
# fill without decap cells, which break the kit's rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# buffers on nets that the extraction puts near a limit, before the fill
export PRE_FILLCELL_TCL = $(flow)/eco_repair.tcl
