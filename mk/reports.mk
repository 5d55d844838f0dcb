# The project's own reports: flat timing across both levels, the SRAM paths of
# the partition, the scan_en network of both levels, and the floorplan. Run
# from the project's root, for example make -f mk/reports.mk -j4 flat-timing,
# or include this file in the Makefile.

FLOW_HOME ?= /opt/orfs/flow
PARTITION_RESULTS ?= build/branch_pair/results/ihp-sg13g2/branch_pair/base
TOP_RESULTS ?= build/dcb/results/ihp-sg13g2/dcb/base
REPORTS ?= build/reports
FAULTS = $(REPORTS)/faults

# sign-off outputs of both levels
SIGNOFF_OUT ?= build/signoff
PARTITION_OUT ?= $(SIGNOFF_OUT)/branch_pair
TOP_OUT ?= $(SIGNOFF_OUT)/dcb

OPENROAD = openroad -exit -no_splash
STA = sta -exit -no_splash

.PHONY: reports flat-timing flat-timing-kit flat-timing-placed sram-paths floorplan-report \
	scan-enable scan-enable-placed reports-fault flat-timing-fault flat-verdict-fault sram-paths-fault \
	floorplan-report-fault scan-enable-fault liberty-compare liberty-compare-fault FORCE

reports: flat-timing sram-paths scan-enable floorplan-report

reports-fault: flat-timing-fault sram-paths-fault floorplan-report-fault scan-enable-fault

# flat timing, one session for each mode and corner
FLAT_MODES = func shift capture bist
FLAT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT = $(REPORTS)/flat
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)/$(corner)/summary.csv))
FLAT_HEADER = mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,failing_endpoints,into_partition_setup_ns,into_partition_hold_ns,out_of_partition_setup_ns,out_of_partition_hold_ns

flat_inputs = TOP_NETLIST=$(TOP_OUT)/layout/final.v PARTITION_NETLIST=$(PARTITION_OUT)/layout/final.v \
	TOP_SPEF=$(TOP_OUT)/parasitics/$(1).spef PARTITION_SPEF=$(PARTITION_OUT)/parasitics/$(1).spef

flat-timing: $(FLAT_SESSIONS)
	( echo "$(FLAT_HEADER)"; cat $(FLAT_SESSIONS) ) > $(REPORTS)/flat_timing.csv
	test `wc -l < $(REPORTS)/flat_timing.csv` -eq $(words x $(FLAT_SESSIONS))
	column -s, -t $(REPORTS)/flat_timing.csv
	$(call flat_verdict,$(REPORTS)/flat_timing.csv) $(if $(FLAT_ESTIMATE),|| echo "$(FLAT_ESTIMATE): the verdict above does not fail this target")

$(FLAT)/%/summary.csv: FORCE
	mkdir -p $(@D)
	rm -f $@
	FLOW_HOME=$(FLOW_HOME) STDCELL_VIEWS=$(STDCELL_VIEWS) \
	MODE=$(firstword $(subst /, ,$*)) CORNER=$(lastword $(subst /, ,$*)) CLOCKS=$(CLOCKS) OUT=$(@D) \
		$(call flat_inputs,$(lastword $(subst /, ,$*))) \
		$(STA) scripts/reports/flat_timing.tcl > $(@D)/sta.log 2>&1 || { tail -3 $(@D)/sta.log; exit 1; }
	tail -1 $(@D)/sta.log

# The same report with the kit's own standard-cell views (a later revision
# than the flow's, which the flow and sign-off read), to show how far the
# result depends on the revision. It stands for no sign-off.
flat-timing-kit:
	$(MAKE) -f mk/reports.mk flat-timing REPORTS=$(REPORTS)/kit_views STDCELL_VIEWS=kit \
		FLAT_ESTIMATE="kit views, no sign-off"

# cell timing and pin capacitance of the flow's standard-cell views against
# the kit's, corner by corner
LIBERTY = $(REPORTS)/liberty
PDK_ROOT ?= /opt/pdk

liberty-compare:
	mkdir -p $(LIBERTY)
	for corner in $(FLAT_CORNERS); do \
	  python3 scripts/compare_liberty.py --arcs $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib > $(LIBERTY)/$$corner.txt || exit 1; \
	done

liberty-compare-fault:
	bash tests/cases/liberty_compare/run.sh

# The same report before routing, on the placed databases with placement
# parasitics and ideal clocks. It is an estimate and stands for no sign-off.
PLACED = $(REPORTS)/placed

flat-timing-placed:
	mkdir -p $(PLACED)
	FLOW_HOME=$(FLOW_HOME) ODB=$(PARTITION_RESULTS)/3_place.odb OUT=$(PLACED)/branch_pair \
		$(OPENROAD) scripts/reports/placed_parasitics.tcl > $(PLACED)/branch_pair.log 2>&1
	FLOW_HOME=$(FLOW_HOME) ODB=$(TOP_RESULTS)/3_place.odb OUT=$(PLACED)/dcb \
		$(OPENROAD) scripts/reports/placed_parasitics.tcl > $(PLACED)/dcb.log 2>&1
	$(MAKE) -f mk/reports.mk flat-timing REPORTS=$(PLACED) PARTITION_OUT=$(PLACED)/branch_pair \
		TOP_OUT=$(PLACED)/dcb CLOCKS=ideal FLAT_ESTIMATE="placement estimate, no sign-off"

# setup slack of the partition's SRAM paths, slow corner, functional mode
SRAM_ODB ?= $(PARTITION_OUT)/layout/final.odb
SRAM_SPEF ?= $(PARTITION_OUT)/parasitics/slow_1p08V_125C.spef

sram-paths:
	mkdir -p $(REPORTS)/sram
	FLOW_HOME=$(FLOW_HOME) ODB=$(SRAM_ODB) SPEF=$(SRAM_SPEF) CLOCKS=$(CLOCKS) OUT=$(REPORTS)/sram \
		$(OPENROAD) scripts/reports/sram_paths.tcl > $(REPORTS)/sram/sram_paths.log 2>&1; \
		status=$$?; tail -18 $(REPORTS)/sram/sram_paths.log; exit $$status

# The scan_en network in shift mode, one session for each level and corner,
# on the final database with sign-off's parasitics of that corner. The flow's
# run target reads the corner's views, the partition's among the top's.
NUM_CORES ?= 4
SCAN_ENABLE_LEVELS ?= branch_pair dcb
SCAN_ENABLE_CORNERS = slow fast
scan_enable_sessions = $(foreach level,$(SCAN_ENABLE_LEVELS),$(foreach corner,$(SCAN_ENABLE_CORNERS),$(1)/$(level)/$(corner).txt))
level_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)
level_out = $(if $(filter dcb,$(1)),$(TOP_OUT),$(PARTITION_OUT))
level_results = $(if $(filter dcb,$(1)),$(TOP_RESULTS),$(PARTITION_RESULTS))
signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# $(1) level, $(2) corner, $(3) database, $(4) parasitics or empty, $(5) report,
# $(6) further variables for the script
scan_enable = $(call level_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/reports/scan_enable.tcl \
	RUN_LOG_NAME_STEM=scan_enable_$(2) CORNERS=$(2) ODB=$(CURDIR)/$(3) SPEF=$(if $(4),$(CURDIR)/$(4)) \
	REPORT=$(CURDIR)/$(5) $(6) > $(basename $(5)).log 2>&1

SCAN_ENABLE = $(REPORTS)/scan_enable

scan-enable: $(call scan_enable_sessions,$(SCAN_ENABLE))

$(SCAN_ENABLE)/%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(call scan_enable,$(*D),$(*F),$(call level_out,$(*D))/layout/final.odb,$(call level_out,$(*D))/parasitics/$(call signoff_corner,$(*F)).spef,$@) \
		|| { tail -20 $(basename $@).log; exit 1; }
	cat $@

# The same report on the placed databases, with the placement estimate and
# ideal clocks. It stands for no sign-off.
scan-enable-placed: $(call scan_enable_sessions,$(PLACED)/scan_enable)

$(PLACED)/scan_enable/%.txt: FORCE
	mkdir -p $(@D)
	rm -f $@
	$(call scan_enable,$(*D),$(*F),$(call level_results,$(*D))/3_place.odb,,$@,CLOCKS=ideal) \
		|| { tail -20 $(basename $@).log; exit 1; }
	cat $@

# utilization and channels at the start of placement, hold cells after repair
FLOORPLAN_ODB ?= $(PARTITION_RESULTS)/3_1_place_gp_skip_io.odb
TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
HOLD_ODB ?= $(PARTITION_OUT)/layout/final.odb

floorplan-report:
	mkdir -p $(REPORTS)
	LEVEL=branch_pair ODB=$(FLOORPLAN_ODB) $(OPENROAD) scripts/reports/floorplan.tcl \
		> $(REPORTS)/floorplan_branch_pair.log 2>&1; status=$$?; cat $(REPORTS)/floorplan_branch_pair.log; exit $$status
	LEVEL=dcb ODB=$(TOP_FLOORPLAN_ODB) $(OPENROAD) scripts/reports/floorplan.tcl \
		> $(REPORTS)/floorplan_dcb.log 2>&1; status=$$?; cat $(REPORTS)/floorplan_dcb.log; exit $$status
	ODB=$(HOLD_ODB) $(OPENROAD) scripts/reports/hold_bands.tcl \
		> $(REPORTS)/hold_bands.log 2>&1; status=$$?; cat $(REPORTS)/hold_bands.log; exit $$status

# Each check must fail on a bad input. A fault target passes when its check
# fails for the expected reason, and prints the lines that say so.
# The verdict on the table fails on a setup or hold miss, a failing endpoint,
# an empty field and a missing session, and passes the same table without them.
FLAT_GOOD = $(FAULTS)/flat_good.csv
comma = ,
flat_good_rows = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode),$(corner),0.100,0.000,0.020,0,1.0,0.1,1.0,0.1))

flat_verdict = python3 scripts/reports/flat_verdict.py $(1) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# $(1) fault name, $(2) sed edit of the good table, $(3) the line expected
define flat_verdict_fault
	sed '$(2)' $(FLAT_GOOD) > $(FAULTS)/flat_$(1).csv
	! $(call flat_verdict,$(FAULTS)/flat_$(1).csv) > $(FAULTS)/flat_$(1).log
	grep "^FAIL flat timing: $(3)" $(FAULTS)/flat_$(1).log
endef

flat-verdict-fault:
	mkdir -p $(FAULTS)
	printf '%s\n' "$(FLAT_HEADER)" $(flat_good_rows) > $(FLAT_GOOD)
	$(call flat_verdict,$(FLAT_GOOD))
	$(call flat_verdict_fault,setup,3s/$(comma)0.100$(comma)/$(comma)-0.001$(comma)/,.* setup worst slack -0.001 ns)
	$(call flat_verdict_fault,hold,$$s/$(comma)0.020$(comma)0$(comma)/$(comma)-0.002$(comma)1$(comma)/,.* hold worst slack -0.002 ns)
	$(call flat_verdict_fault,empty,2s/$(comma)0.020$(comma)/$(comma)$(comma)/,.* empty or unreadable)
	$(call flat_verdict_fault,row,5d,.*: no row)

flat-timing-fault: flat-verdict-fault
	mkdir -p $(FAULTS)
	test -f $(TOP_OUT)/layout/final.v -a -f $(PARTITION_OUT)/layout/final.v
	test -f $(TOP_OUT)/parasitics/slow_1p08V_125C.spef -a -f $(PARTITION_OUT)/parasitics/slow_1p08V_125C.spef
	! MODE=func CORNER=slow_1p08V_125C OUT=$(FAULTS)/flat_missing $(call flat_inputs,slow_1p08V_125C) \
		PARTITION_SPEF=$(FAULTS)/no_such.spef $(STA) scripts/reports/flat_timing.tcl > $(FAULTS)/flat_missing.log 2>&1
	grep "missing input PARTITION_SPEF" $(FAULTS)/flat_missing.log
	! MODE=func CORNER=slow_1p08V_125C OUT=$(FAULTS)/flat_unannotated $(call flat_inputs,slow_1p08V_125C) \
		TOP_SPEF=$(PARTITION_OUT)/parasitics/slow_1p08V_125C.spef \
		$(STA) scripts/reports/flat_timing.tcl > $(FAULTS)/flat_unannotated.log 2>&1
	grep "not annotated" $(FAULTS)/flat_unannotated.log

sram-paths-fault:
	mkdir -p $(FAULTS)/sram
	test -f $(SRAM_ODB)
	! FLOW_HOME=$(FLOW_HOME) ODB=$(SRAM_ODB) SPEF=$(SRAM_SPEF) CLOCKS=$(CLOCKS) REQUIRED=2.0 OUT=$(FAULTS)/sram \
		$(OPENROAD) scripts/reports/sram_paths.tcl > $(FAULTS)/sram_paths.log 2>&1
	grep "^FAIL" $(FAULTS)/sram_paths.log

# The scan_en report must fail where the shift mode holds scan_en, as it did
# before, on the placed partition.
scan-enable-fault:
	mkdir -p $(FAULTS)/scan_enable
	test -f $(PARTITION_RESULTS)/3_place.odb
	( cat constraints/modes/shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]" ) > $(FAULTS)/scan_enable/shift_held.sdc
	! $(call scan_enable,branch_pair,slow,$(PARTITION_RESULTS)/3_place.odb,,$(FAULTS)/scan_enable/held.txt,CLOCKS=ideal \
		MODE_SDC=$(CURDIR)/$(FAULTS)/scan_enable/shift_held.sdc)
	test -f $(FAULTS)/scan_enable/held.txt
	grep "^FAIL no setup path from scan_en" $(FAULTS)/scan_enable/held.txt

floorplan-report-fault:
	mkdir -p $(FAULTS)
	test -f $(FLOORPLAN_ODB) -a -f $(TOP_FLOORPLAN_ODB)
	! LEVEL=branch_pair ODB=$(FLOORPLAN_ODB) TARGET=0.60 $(OPENROAD) scripts/reports/floorplan.tcl \
		> $(FAULTS)/floorplan_target.log 2>&1
	grep "^FAIL utilization" $(FAULTS)/floorplan_target.log
	ODB=$(FLOORPLAN_ODB) MACRO=u_hist/u_macro DX=20 DY=0 OUT=$(FAULTS)/moved_macro.odb \
		$(OPENROAD) scripts/reports/move_macro.tcl > $(FAULTS)/moved_macro.log 2>&1
	! LEVEL=branch_pair ODB=$(FAULTS)/moved_macro.odb $(OPENROAD) scripts/reports/floorplan.tcl \
		> $(FAULTS)/floorplan_moved.log 2>&1
	grep "^FAIL channel" $(FAULTS)/floorplan_moved.log
	ODB=$(TOP_FLOORPLAN_ODB) MACRO=u_pair0 DX=0 DY=30 OUT=$(FAULTS)/moved_partition.odb \
		$(OPENROAD) scripts/reports/move_macro.tcl > $(FAULTS)/moved_partition.log 2>&1
	! LEVEL=dcb ODB=$(FAULTS)/moved_partition.odb $(OPENROAD) scripts/reports/floorplan.tcl \
		> $(FAULTS)/floorplan_wide.log 2>&1
	grep "^FAIL channel" $(FAULTS)/floorplan_wide.log

FORCE:
