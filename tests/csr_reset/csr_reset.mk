# Core resets against a register read in flight (make csr-reset)
# CSR_RESET_RTL replaces the design's file list, for example to run another version of one module.

CSR_RESET_BUILD ?= build/csr_reset
CSR_RESET_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CSR_RESET_JOBS ?= 3
CSR_RESET_SECONDS ?= 120

CSR_RESET_MODELS = tb/models/icg_asap7.sv tb/models/fakeram_256x64.sv
CSR_RESET_BENCH = tests/csr_reset/qsa_csr_reset_tb.sv
CSR_RESET_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(CSR_RESET_JOBS)

.PHONY: csr-reset

# The run passes only when it ends by itself within the time limit and its last line is CSR-RESET PASS.
# Verilator's own closing report follows that line, and its lines begin with "- ", so they are skipped.
csr-reset:
	@command -v verilator >/dev/null || { echo "csr-reset: verilator not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "csr-reset: timeout not found"; exit 1; }
	@test -n "$(strip $(CSR_RESET_RTL))" || { echo "csr-reset: empty RTL list"; exit 1; }
	@for file in $(CSR_RESET_RTL); do test -f $$file || { echo "csr-reset: $$file not found"; exit 1; }; done
	rm -rf $(CSR_RESET_BUILD)/obj
	mkdir -p $(CSR_RESET_BUILD)
	@echo "csr-reset: building the simulation, log $(CSR_RESET_BUILD)/build.log"
	@verilator $(CSR_RESET_FLAGS) --top-module qsa_csr_reset_tb --Mdir $(CSR_RESET_BUILD)/obj -o csr_reset \
	  $(CSR_RESET_MODELS) $(CSR_RESET_RTL) $(CSR_RESET_BENCH) > $(CSR_RESET_BUILD)/build.log 2>&1 \
	  || { echo "csr-reset: build failed, see $(CSR_RESET_BUILD)/build.log"; exit 1; }
	@log=$(CSR_RESET_BUILD)/csr_reset.log; \
	timeout $(CSR_RESET_SECONDS) $(CSR_RESET_BUILD)/obj/csr_reset > $$log 2>&1; \
	status=$$?; \
	grep -E '^CSR-RESET|%Error|%Fatal|%Warning' $$log; \
	if [ $$status -ne 0 ]; then \
	  echo "csr-reset: simulation exit $$status$$( [ $$status -eq 124 ] && echo ', time-out'), log in $$log"; \
	  exit 1; \
	fi; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "CSR-RESET PASS" ]; then \
	  echo "csr-reset: last line is not CSR-RESET PASS, log in $$log"; \
	  exit 1; \
	fi
