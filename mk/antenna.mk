# Strict antenna check of each level's GDS, with the macros' metal and gates
# (scripts/antenna_check.py). Sign-off's own antenna check reads the flow's
# abstracts, which carry no antenna values for the partition, so it stands in
# for that check. The top's run takes over half an hour.
PYTHON_EXE ?= python3
ANTENNA = build/antenna

antenna: antenna-branch_pair antenna-dcb

antenna-branch_pair:
	$(PYTHON_EXE) scripts/antenna_check.py $(PARTITION_RESULTS)/6_final.gds branch_pair $(ANTENNA)/branch_pair

antenna-dcb:
	$(PYTHON_EXE) scripts/antenna_check.py $(TOP_RESULTS)/6_final.gds dcb $(ANTENNA)/dcb

# the check must fail on a gate whose driver joins its Metal4 wire only on
# Metal5, and pass once a diode beside the gate joins it on Metal1
antenna-fault:
	mkdir -p $(CI)/antenna
	$(PYTHON_EXE) tests/cases/antenna/fixture.py $(CI)/antenna
	! $(PYTHON_EXE) scripts/antenna_check.py $(CI)/antenna/unprotected.gds antenna_fixture $(CI)/antenna/unprotected > $(CI)/antenna/unprotected.log 2>&1
	grep -q "^Ant.b_Metal4 in antenna_fixture at .*: ratio 664.7 against 200$$" $(CI)/antenna/unprotected.log
	$(PYTHON_EXE) scripts/antenna_check.py $(CI)/antenna/protected.gds antenna_fixture $(CI)/antenna/protected

.PHONY: antenna antenna-branch_pair antenna-dcb antenna-fault
