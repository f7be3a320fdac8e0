# Memory BIST through the test port, simulated on the final netlists of the top and its eight slices

BIST_BUILD ?= build/bist_final
BIST_TOP_NETLIST ?= $(QSA_TOP_RESULTS)/6_final.v
BIST_SLICE_NETLIST ?= build/qsa_slice/views/qsa_slice.v
BIST_SEEDS ?= 1 2
# Stuck cells as SLICE,BANK,WORD,BIT,VALUE, both values, first and last words and bits
BIST_STUCK ?= 5,2,17,33,1 0,3,200,63,0 7,0,255,0,1 2,1,0,5,0
BIST_NETLISTS = $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST)
BIST_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 --build-jobs 3 \
  --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 -MAKEFLAGS OPT_SLOW=-O0

.PHONY: bist-final bist-final-port bist-final-bench

bist-final: bist-final-port bist-final-bench

# Cell models, with stubs for the clock gates and physical-only cells
$(BIST_BUILD)/stubs.v: $(BIST_NETLISTS) | scan-shift-cells
	@for netlist in $(BIST_NETLISTS); do test -f $$netlist || { echo "bist-final: no netlist $$netlist"; exit 1; }; done
	mkdir -p $(@D)
	$(PYTHON_EXE) tests/scan_shift/scan_chains.py --top qsa_top $(foreach netlist,$(BIST_NETLISTS),--netlist $(netlist)) \
	  --cells $(SCAN_SHIFT_BUILD)/cells.v --cells tb/models/fakeram_256x64.sv --stubs $@

BIST_MODELS = $(BIST_BUILD)/stubs.v $(SCAN_SHIFT_BUILD)/cells.v tb/models/fakeram_256x64.sv

# Test port run: a good run per seed, a stuck cell per run, then the check's own test
# The check must fail when told the opposite outcome: a stuck cell judged as a pass, and a good run as a fail.
$(BIST_BUILD)/port/sim/bist_sim: tests/bist_final/qsa_bist_final_tb.sv $(BIST_NETLISTS) $(BIST_BUILD)/stubs.v tb/models/fakeram_256x64.sv
	rm -rf $(BIST_BUILD)/port/sim
	mkdir -p $(BIST_BUILD)/port
	@echo "bist-final: building the test port simulation, log $(BIST_BUILD)/port/build.log"
	@$(BIST_VERILATOR) --top-module qsa_bist_final_tb --Mdir $(BIST_BUILD)/port/sim -o bist_sim \
	  tests/bist_final/qsa_bist_final_tb.sv $(BIST_NETLISTS) $(BIST_MODELS) \
	  > $(BIST_BUILD)/port/build.log 2>&1 || { grep -A3 '%Error' $(BIST_BUILD)/port/build.log | head -20; exit 1; }

bist-final-port: $(BIST_BUILD)/port/sim/bist_sim
	@set -o pipefail; quiet=; run() { \
	  log=$(BIST_BUILD)/port/$$1.log; shift; \
	  $(BIST_BUILD)/port/sim/bist_sim "$$@" > $$log 2>&1; \
	  [ -n "$$quiet" ] || grep -h '^stuck\|^BIST FINAL\|^test_bist\|^ingress\|walltime' $$log | sed 's/^/  /'; \
	  grep -q '^BIST FINAL PASS' $$log && ! grep -q '^BIST FINAL FAIL' $$log; \
	}; \
	for seed in $(BIST_SEEDS); do \
	  echo "good, seed $$seed:"; run good_$$seed +verilator+rand+reset+2 +verilator+seed+$$seed || exit 1; \
	done; \
	for cell in $(BIST_STUCK); do \
	  echo "stuck $$cell:"; run stuck_$$(echo $$cell | tr , _) +stuck=$$cell +verilator+rand+reset+2 +verilator+seed+1 || exit 1; \
	done; \
	quiet=1; first=$(firstword $(BIST_STUCK)); \
	if run own_stuck +stuck=$$first +expect=pass +verilator+rand+reset+2 +verilator+seed+1; then \
	  echo "bist-final: own test missed, stuck $$first judged against a pass was accepted (log $(BIST_BUILD)/port/own_stuck.log)"; \
	  exit 1; fi; \
	grep -q '^BIST FINAL FAIL' $(BIST_BUILD)/port/own_stuck.log || { \
	  echo "bist-final: own test, stuck $$first judged against a pass ended without BIST FINAL FAIL (log $(BIST_BUILD)/port/own_stuck.log)"; exit 1; }; \
	echo "own test: stuck $$first judged against a pass is rejected, as it must be"; \
	if run own_good +expect=fail +verilator+rand+reset+2 +verilator+seed+1; then \
	  echo "bist-final: own test missed, a good run judged against a fail was accepted (log $(BIST_BUILD)/port/own_good.log)"; \
	  exit 1; fi; \
	grep -q '^BIST FINAL FAIL' $(BIST_BUILD)/port/own_good.log || { \
	  echo "bist-final: own test, a good run judged against a fail ended without BIST FINAL FAIL (log $(BIST_BUILD)/port/own_good.log)"; exit 1; }; \
	echo "own test: a good run judged against a fail is rejected, as it must be"; \
	echo "BIST FINAL: every run as expected"

# The bench's bist run on the same netlists: BIST started in mid-traffic, stopped early and withdrawn
# while the block drains, with traffic checked against the model after each.
$(BIST_BUILD)/bench/sim/bench_sim: tb/qsa_tb.sv $(BIST_NETLISTS) $(BIST_BUILD)/stubs.v tb/models/fakeram_256x64.sv
	rm -rf $(BIST_BUILD)/bench/sim
	mkdir -p $(BIST_BUILD)/bench
	@echo "bist-final: building the bench simulation, log $(BIST_BUILD)/bench/build.log"
	@$(BIST_VERILATOR) --top-module qsa_tb --Mdir $(BIST_BUILD)/bench/sim -o bench_sim \
	  tb/qsa_tb.sv $(BIST_NETLISTS) $(BIST_MODELS) \
	  > $(BIST_BUILD)/bench/build.log 2>&1 || { grep -A3 '%Error' $(BIST_BUILD)/bench/build.log | head -20; exit 1; }

bist-final-bench: $(BIST_BUILD)/bench/sim/bench_sim
	@for seed in $(BIST_SEEDS); do \
	  log=$(BIST_BUILD)/bench/bist_$$seed.log; \
	  $(BIST_BUILD)/bench/sim/bench_sim +test=bist +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  echo "bench bist, seed $$seed:"; grep -h '^BIST\|^BENCH\|^run\|walltime' $$log | sed 's/^/  /'; \
	  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || exit 1; \
	done
