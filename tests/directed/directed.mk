# Directed test of verdict words, carry-cycle counter reads and core resets with a full verdict FIFO.
# Included by the root Makefile:
#   make directed
#   make directed-mutants
# DIRECTED_RTL replaces the design's file list, for example with a copy of the RTL in another folder.

SHELL := /bin/bash

DIRECTED_BUILD ?= build/directed
DIRECTED_SEEDS ?= 1 2 3 4 5 6 7 8
DIRECTED_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DIRECTED_JOBS ?= 2
DIRECTED_SECONDS ?= 120

# Testbench parameters as Verilator options, for example -GCARRY_REPEATS=2
DIRECTED_PARAMETERS ?=

# RTL assertions stay on in the plain run. The mutant runs switch them off, so that only the
# testbench's own checks can catch a planted fault.
DIRECTED_ASSERTIONS ?= on

DIRECTED_MODELS = tb/models/icg_asap7.sv tb/models/fakeram_256x64.sv
DIRECTED_BENCH = tests/directed/qsa_directed_tb.sv
DIRECTED_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(DIRECTED_JOBS) \
  $(if $(filter off,$(DIRECTED_ASSERTIONS)),--no-assert,) $(DIRECTED_PARAMETERS)

.PHONY: directed directed-mutants

# One build, then every seed in turn; the run fails on any seed without DIRECTED PASS.
directed:
	@command -v verilator >/dev/null || { echo "directed: verilator not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "directed: timeout not found"; exit 1; }
	@test -n "$(strip $(DIRECTED_RTL))" || { echo "directed: empty RTL list"; exit 1; }
	@test -n "$(strip $(DIRECTED_SEEDS))" || { echo "directed: no seeds"; exit 1; }
	rm -rf $(DIRECTED_BUILD)/obj
	mkdir -p $(DIRECTED_BUILD)
	@echo "directed: building the simulation, log $(DIRECTED_BUILD)/build.log"
	@verilator $(DIRECTED_FLAGS) --top-module qsa_directed_tb --Mdir $(DIRECTED_BUILD)/obj -o directed \
	  $(DIRECTED_MODELS) $(DIRECTED_RTL) $(DIRECTED_BENCH) > $(DIRECTED_BUILD)/build.log 2>&1 \
	  || { echo "directed: build failed, see $(DIRECTED_BUILD)/build.log"; exit 1; }
	@failed=0; \
	for seed in $(DIRECTED_SEEDS); do \
	  log=$(DIRECTED_BUILD)/seed_$$seed.log; \
	  timeout $(DIRECTED_SECONDS) $(DIRECTED_BUILD)/obj/directed +verilator+seed+$$seed +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'DIRECTED PASS' $$log && ! grep -qE 'DIRECTED FAIL|%Error|%Fatal' $$log; then \
	    echo "directed seed $$seed: pass"; \
	  else \
	    echo "directed seed $$seed: fail, exit $$status, $$(grep -m 1 -E 'DIRECTED FAIL|%Error|%Fatal' $$log || echo 'no DIRECTED PASS')"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^DIRECTED cases' $$log | sed 's/^DIRECTED cases: /  /'; \
	done; \
	echo "directed: $$failed of $(words $(DIRECTED_SEEDS)) seeds failed (logs in $(DIRECTED_BUILD))"; \
	[ $$failed -eq 0 ]

# Planted faults, each in a copy of the RTL under $(DIRECTED_BUILD)/mutants. Fails unless every one is caught.
directed-mutants:
	DIRECTED_BUILD=$(DIRECTED_BUILD) DIRECTED_SEEDS="$(DIRECTED_SEEDS)" DIRECTED_JOBS=$(DIRECTED_JOBS) \
	  bash tests/directed/mutants.sh
