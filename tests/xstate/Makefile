# Four-state reset simulation

PYTHON ?= python3
BUILD := ../../build/xstate
FLOW ?= ../../build/flow
NETLIST_INPUTS = --netlist $(FLOW)/results/6_final.v --libs $(FLOW)/lib

.PHONY: all check bad netlist netlist-bad

all: check bad

# Simulate the resets in four states and look for unknown outputs
check:
	$(PYTHON) run.py

# Show that a flop left without its reset fails the check
bad:
	@mkdir -p $(BUILD)
	! $(PYTHON) run.py --bad > $(BUILD)/bad.log
	cat $(BUILD)/bad.log
	grep -q "XSTATE FAIL axil_bvalid is X" $(BUILD)/bad.log

# Run the same bench on the routed netlist
netlist:
	$(PYTHON) run.py $(NETLIST_INPUTS)

# Show that the netlist with the axil_bvalid reset cut fails the check
netlist-bad:
	@mkdir -p $(BUILD)
	! $(PYTHON) run.py $(NETLIST_INPUTS) --bad > $(BUILD)/netlist_bad.log
	cat $(BUILD)/netlist_bad.log
	grep -q "XSTATE FAIL axil_bvalid is X" $(BUILD)/netlist_bad.log
