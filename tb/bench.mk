# Testbench builds and runs

# The builds here add the arbiter probe to the bench of design.json. The sign-off builds that bench alone, since it
# may not reach inside the design, so the probe's checks run only here, and +arbiter_probe makes a run fail
# without it.
BENCH_BUILD := build/tb
BENCH_FILES := tb/ha_tb_pkg.sv tb/ha_tb_axil.sv tb/ha_tb_host.sv tb/pistoia_ha_tb.sv
BENCH_PROBE := tb/ha_tb_probe.sv
BENCH_MODELS := $(wildcard model/macros/*.sv) $(wildcard model/cells/*.sv)
BENCH_RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_PERIOD := 1.176
BENCH_DEPTHS := 6 16
VERILATE_BENCH := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -CFLAGS -O2 --output-split-cfuncs 3000 --top-module pistoia_ha_tb
TEST ?= workload
PLUSARGS ?=

.PHONY: bench-build bench-run bench-all bench-depths cases cases-check

bench-build: $(BENCH_BUILD)/default/Vpistoia_ha_tb

$(BENCH_BUILD)/default/Vpistoia_ha_tb: $(RTL_FILES) $(BENCH_FILES) $(BENCH_PROBE) $(BENCH_MODELS)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATE_BENCH) -Mdir $(BENCH_BUILD)/default $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_PROBE) \
	    > $(BENCH_BUILD)/default.log 2>&1 || (grep -E "%Error" $(BENCH_BUILD)/default.log | head -20; exit 1)

# Run one test from the project root, as sign-off does
bench-run: bench-build
	$(BENCH_BUILD)/default/Vpistoia_ha_tb +test=$(TEST) $(PLUSARGS) +arbiter_probe +period_ns=$(BENCH_PERIOD) \
	    | tee $(BENCH_BUILD)/$(TEST).log | grep -v "^- "
	@tail -5 $(BENCH_BUILD)/$(TEST).log | grep -q "^BENCH PASS" || (echo "bench-run: $(TEST) failed"; exit 1)

# Run every run of design.json and give each one's verdict and time
bench-all: bench-build
	@$(BENCH_RUNS) > $(BENCH_BUILD)/runs.txt
	@failed=0; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/ /,/g'); \
	    start=$$(date +%s.%N); \
	    $(BENCH_BUILD)/default/Vpistoia_ha_tb $$plusargs +arbiter_probe +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_BUILD)/$$name.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    verdict=$$(grep -v "^- " $(BENCH_BUILD)/$$name.log | tail -1); \
	    printf "%-40s %6.2f s  %s\n" $$name $$seconds "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_BUILD)/runs.txt; exit $$failed

# The workload at the smallest and largest FIFO depths, which must keep the line rates. The package is copied with
# its depth changed, because the bench itself never overrides a parameter.
bench-depths:
	@failed=0; for depth in $(BENCH_DEPTHS); do \
	    mkdir -p $(BENCH_BUILD)/depth$$depth; \
	    sed -E "s/(parameter int FIFO_DEPTH = )[0-9]+;/\1$$depth;/" rtl/ha_pkg.sv > $(BENCH_BUILD)/depth$$depth/ha_pkg.sv; \
	    grep -q "FIFO_DEPTH = $$depth;" $(BENCH_BUILD)/depth$$depth/ha_pkg.sv || { echo "bench-depths: depth not set"; exit 1; }; \
	    echo "bench-depths: building at FIFO depth $$depth"; \
	    $(VERILATE_BENCH) -Mdir $(BENCH_BUILD)/depth$$depth/obj $(BENCH_BUILD)/depth$$depth/ha_pkg.sv \
	        $(filter-out rtl/ha_pkg.sv,$(RTL_FILES)) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_PROBE) \
	        > $(BENCH_BUILD)/depth$$depth/build.log 2>&1 || { grep -E "%Error" $(BENCH_BUILD)/depth$$depth/build.log | head; exit 1; }; \
	    $(BENCH_BUILD)/depth$$depth/obj/Vpistoia_ha_tb +test=workload +rx_gbps_min=50.6 +tx_gbps_min=53.8 +arbiter_probe \
	        +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/depth$$depth/workload.log 2>&1; \
	    grep -E "FIFO_DEPTH|FIGURE|ERROR" $(BENCH_BUILD)/depth$$depth/workload.log; \
	    grep -q "out of reset, FIFO_DEPTH $$depth$$" $(BENCH_BUILD)/depth$$depth/workload.log || failed=1; \
	    grep -v "^- " $(BENCH_BUILD)/depth$$depth/workload.log | tail -1 | grep -q "^BENCH PASS" || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "bench-depths: both depths pass"; else echo "bench-depths: FAILED"; exit 1; fi

# Case files of the reference model
cases:
	python3 model/refmodel.py --out tests/cases

cases-check:
	@rm -rf $(BENCH_BUILD)/cases
	python3 model/refmodel.py --out $(BENCH_BUILD)/cases
	@for file in $(BENCH_BUILD)/cases/*.hex; do \
	    cmp -s $$file tests/cases/$$(basename $$file) || { echo "cases-check: tests/cases/$$(basename $$file) differs from the model"; exit 1; }; \
	done; echo "cases-check: committed case files match the model"
