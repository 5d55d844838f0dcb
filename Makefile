FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
PARTITION_RESULTS = build/branch_pair/results/ihp-sg13g2/branch_pair/base
TOP_RESULTS = build/dcb/results/ihp-sg13g2/dcb/base
PARTITION_LOGS = build/branch_pair/logs/ihp-sg13g2/branch_pair/base
TOP_LOGS = build/dcb/logs/ihp-sg13g2/dcb/base

branch_pair_flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/branch_pair/config.mk WORK_HOME=$(CURDIR)/build/branch_pair
dcb_flow = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dcb/config.mk WORK_HOME=$(CURDIR)/build/dcb

.PHONY: ci tables function axi-timing axi-timing-fault first-slot early floorplan-fault place branch_pair-synth branch_pair-place branch_pair-report branch_pair-abstract \
	dcb-synth dcb-place dcb-report images images-routed clean all branch_pair-final dcb-final signoff layer-rc rtl-faults

CI = build/ci

# the test command: sources, bench, coverage and mutants at both levels, the
# AXI access times, the bench's first-slot resets with six taps, two RTL
# faults that the bench must catch, the partition through placement, the
# early sign-off run of every level, and the faults of the flat-timing
# verdict, of the Liberty comparison and of the strict antenna check (no
# layout needed)
ci: tables function axi-timing axi-timing-fault first-slot rtl-faults coverage place floorplan-fault early flat-verdict-fault \
	liberty-compare-fault antenna-fault

# the committed tables equal what their generator writes
tables:
	mkdir -p $(CI)
	python3 scripts/gen_tables.py $(CI)/dcb_tables_pkg.sv
	cmp $(CI)/dcb_tables_pkg.sv rtl/dcb_tables_pkg.sv

function:
	signoff run signoff/dcb.toml --only lock,design,bench,mutants --out $(CI)/dcb_function
	signoff run signoff/branch_pair.toml --only lock,design,bench,mutants --out $(CI)/branch_pair_function

# the floorplan check must fail on a placed partition held to a wrong top layer
floorplan-fault: branch_pair-place
	mkdir -p $(CI)
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/' flow/branch_pair/config.mk > $(CI)/wrong_layer.mk
	! LEVEL=branch_pair ODB=$(PARTITION_RESULTS)/3_place.odb CONFIG=$(CI)/wrong_layer.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(CI)/floorplan_fault.log 2>&1
	grep -q "^FAIL" $(CI)/floorplan_fault.log

early: branch_pair-abstract dcb-synth
	signoff run signoff/branch_pair.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(CI)/branch_pair_early
	signoff run signoff/dcb.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/dcb_early

# AXI access times of the interface description, on the RTL; the test must
# fail on a wrong figure
axi-timing:
	bash tests/cases/axi_timing/run.sh $(CURDIR)/$(CI)/axi_timing

# window 0 after core resets with the first valid in each phase of a slot,
# with six interpolator taps, the size at which the delay line's first write
# depends on that phase
first-slot:
	bash tests/cases/first_slot/run.sh $(CURDIR)/$(CI)/first_slot 6

# a copy of the RTL with one fault of the register file or of the BIST
# controller, each failing the one test that checks its rule, and the RTL as
# it is passing both tests
rtl-faults:
	bash tests/cases/rtl_faults/run.sh $(CURDIR)/$(CI)/rtl_faults

axi-timing-fault:
	mkdir -p $(CI)/axi_timing_fault
	sed 's/= .{2, 2, 2, 3, 4, 2};/= '"'"'{2, 2, 2, 3, 5, 2};/' tests/cases/axi_timing/axi_timing_tb.sv > $(CI)/axi_timing_fault/axi_timing_tb.sv
	! cmp -s $(CI)/axi_timing_fault/axi_timing_tb.sv tests/cases/axi_timing/axi_timing_tb.sv
	! bash tests/cases/axi_timing/run.sh $(CURDIR)/$(CI)/axi_timing_fault $(CURDIR)/$(CI)/axi_timing_fault/axi_timing_tb.sv > $(CI)/axi_timing_fault/run.out 2>&1
	grep -q "write of one byte took 4 cycles, expected 5" $(CI)/axi_timing_fault/run.out

# partition through placement, with the checks that CI holds it to
place: branch_pair-place

branch_pair-synth:
	$(branch_pair_flow) synth

branch_pair-place:
	$(branch_pair_flow) place
	$(branch_pair_flow) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	LEVEL=branch_pair ODB=$(PARTITION_RESULTS)/3_place.odb CONFIG=flow/branch_pair/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl

branch_pair-report:
	$(branch_pair_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	$(branch_pair_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_repaired.tcl RUN_LOG_NAME_STEM=report_repaired

# one timing view per session, because a session with several corners
# writes the slow clock-to-output into the fast view. Each view gets a
# library name of its own, so that the top can load both.
branch_pair-abstract:
	$(branch_pair_flow) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(branch_pair_flow) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(branch_pair_flow) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ
	sed -i '1s/^library (branch_pair)/library (branch_pair_slow)/' $(PARTITION_RESULTS)/branch_pair_slow.lib
	sed -i '1s/^library (branch_pair)/library (branch_pair_fast)/' $(PARTITION_RESULTS)/branch_pair_fast.lib
	sed -i '1s/^library (branch_pair)/library (branch_pair_typ)/' $(PARTITION_RESULTS)/branch_pair_typ.lib

all: signoff

# The flow reruns every stage whose inputs are newer than its results. make
# handoff never runs it, and writes the views from the final databases as
# they are (mk/handoff.mk). The fill step also repairs the routed database
# (flow/eco_repair.tcl), so a change of that script's content removes the
# step's result first.
branch_pair-final:
	sum=$$(sha256sum flow/eco_repair.tcl); \
	if [ "$$(cat $(PARTITION_RESULTS)/eco_repair.sha256 2>/dev/null)" != "$$sum" ]; then \
	  rm -f $(PARTITION_RESULTS)/5_3_fillcell.odb; mkdir -p $(PARTITION_RESULTS); echo "$$sum" > $(PARTITION_RESULTS)/eco_repair.sha256; \
	fi
	$(branch_pair_flow) $(CURDIR)/$(PARTITION_LOGS)/6_report.log $(CURDIR)/$(PARTITION_RESULTS)/6_final.sdc
	$(call stream_gds,$(branch_pair_flow),$(PARTITION_RESULTS))

# the top is built against the partition's routed views
dcb-final: branch_pair-final
	$(MAKE) branch_pair-views
	$(dcb_flow) $(CURDIR)/$(TOP_LOGS)/6_report.log $(CURDIR)/$(TOP_RESULTS)/6_final.sdc
	$(call stream_gds,$(dcb_flow),$(TOP_RESULTS))

# The flow's finish target streams the GDS at every call, since its rule
# depends on a check that is no file. A call after the partition's sign-off
# thus gave the top a partition GDS that the sign-off had not read. Here a
# level's GDS is streamed only when the content of what it is made from
# changes: the final DEF and the GDS files that the stream merges (the
# partition's among the top's). The stamp is written after the stream.
define stream_gds
	sum=$$( { cat $(2)/6_final.def; $(1) --no-print-directory -s print-GDSOAS_FILES | sed 's/^GDSOAS_FILES: //' | xargs cat; } | sha256sum ); \
	if [ -f $(2)/6_final.gds ] && [ "$$(cat $(2)/gds_inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(2)/6_final.gds: the DEF and the merged GDS files are unchanged, so it is not streamed again"; \
	else \
	  rm -f $(2)/gds_inputs.sha256 $(2)/6_final.gds && $(1) do-gds && echo "$$sum" > $(2)/gds_inputs.sha256; \
	fi
endef

# both levels to GDS, their views, the sign-off runs and the project's own
# checks on the final netlists and GDS. Every step runs, and make fails if
# one did. The partition's sign-off comes first, since the top's check of
# levels reads it.
signoff: dcb-final
	$(MAKE) handoff
	status=0; \
	signoff run signoff/branch_pair.toml || status=1; \
	signoff run signoff/dcb.toml || status=1; \
	$(MAKE) -k netlist-sim reports antenna || status=1; \
	exit $$status

# The top's estimate of wire resistance and capacitance (flow/dcb/layer_rc_fit.tcl,
# committed) is fitted to the extraction of the top's own routed database,
# since its long buses on Metal4 couple more than any wire of the partition.
# LAYER_RC_RUN names the run in its header.
LAYER_RC_RUN ?= unnamed
layer-rc:
	mkdir -p build/layer_rc
	$(dcb_flow) run RUN_SCRIPT=$(CURDIR)/scripts/wire_rc_table.tcl RUN_LOG_NAME_STEM=wire_rc_table \
		ODB=$(CURDIR)/$(TOP_RESULTS)/5_2_route.odb TABLE=$(CURDIR)/build/layer_rc/table.tsv SPEF=$(CURDIR)/build/layer_rc/nominal.spef
	python3 scripts/fit_layer_rc.py build/layer_rc/table.tsv build/layer_rc/nominal.spef flow/dcb/layer_rc_fit.tcl $(LAYER_RC_RUN)

dcb-synth:
	$(dcb_flow) synth

dcb-place:
	$(dcb_flow) place
	$(dcb_flow) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed
	LEVEL=dcb ODB=$(TOP_RESULTS)/3_place.odb CONFIG=flow/dcb/config.mk \
		openroad -exit -no_splash scripts/check_floorplan.tcl

dcb-report:
	$(dcb_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	$(dcb_flow) run RUN_SCRIPT=$(CURDIR)/flow/report_repaired.tcl RUN_LOG_NAME_STEM=report_repaired

# placed layouts, drawn at twice the size and reduced to keep the files small
images:
	$(branch_pair_flow) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image IMAGE=$(CURDIR)/doc/images/branch_pair_placed.png
	$(dcb_flow) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image IMAGE=$(CURDIR)/doc/images/dcb_placed.png
	magick doc/images/branch_pair_placed.png -resize 900x900 -colors 16 doc/images/branch_pair_placed.png
	magick doc/images/dcb_placed.png -resize 900x900 -colors 16 doc/images/dcb_placed.png

images-routed:
	$(branch_pair_flow) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image IMAGE_STAGE=6_final IMAGE=$(CURDIR)/doc/images/branch_pair_routed.png
	$(dcb_flow) run RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=save_image IMAGE_STAGE=6_final IMAGE=$(CURDIR)/doc/images/dcb_routed.png
	magick doc/images/branch_pair_routed.png -resize 900x900 -colors 16 doc/images/branch_pair_routed.png
	magick doc/images/dcb_routed.png -resize 900x900 -colors 16 doc/images/dcb_routed.png

clean:
	rm -rf build/branch_pair/* build/dcb/*

include mk/bench.mk mk/reports.mk mk/netlist_sim.mk mk/handoff.mk mk/pin_order.mk mk/antenna.mk
