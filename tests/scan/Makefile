# Scan shift simulation

PYTHON ?= python3
BUILD := ../../build/scan
FLOW ?= ../../build/flow
INPUTS = --netlist $(FLOW)/results/6_final.v --chains $(FLOW)/reports/scan_chains.txt --libs $(FLOW)/lib

.PHONY: all check bad

all: check bad

# Shift a pattern through every chain of the final netlist
check:
	$(PYTHON) run.py $(INPUTS)

# Show that a chain cut from its scan_out pin fails the check
bad:
	@mkdir -p $(BUILD)
	! $(PYTHON) run.py $(INPUTS) --cut 5 --work $(abspath $(BUILD))/bad > $(BUILD)/bad.log
	cat $(BUILD)/bad.log
	grep -q "SCAN FAIL chain 5 " $(BUILD)/bad.log
