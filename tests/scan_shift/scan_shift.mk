# Scan shift simulation through every chain of the final netlists

SCAN_SHIFT_BUILD ?= build/scan_shift
SCAN_SLICE_NETLIST ?= build/qsa_slice/views/qsa_slice.v
SCAN_TOP_NETLIST ?= $(QSA_TOP_RESULTS)/6_final.v
# A database stage (such as 4_cts.odb) in place of the top netlist, written out before the run
SCAN_TOP_ODB ?=
SCAN_SEEDS ?= 1 2
SCAN_FOUR_STATE ?= slice
SCAN_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_CELL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SCAN_TOP_SOURCE = $(if $(SCAN_TOP_ODB),$(SCAN_SHIFT_BUILD)/top/$(basename $(notdir $(SCAN_TOP_ODB))).v,$(SCAN_TOP_NETLIST))

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-cells

scan-shift: scan-shift-slice scan-shift-top

# Cell models
scan-shift-cells:
	@test -n "$(SCAN_CELL_LIBS)" || { echo "scan-shift: no typical Liberty files under $(SCAN_LIB_DIR)"; exit 1; }
	mkdir -p $(SCAN_SHIFT_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIBS); write_verilog -noattr $(SCAN_SHIFT_BUILD)/cells.v"

# Trace, build and shift one level: folder, bench, design module, netlists, chain count
# Verilator has only two states, so each run starts from its own random register and memory
# contents. A scan output that depends on anything but the chain then differs between seeds.
# The levels in SCAN_FOUR_STATE also run under Icarus, where an unknown scan output fails.
# The slice takes about 4 minutes there, and the top is left to Verilator.
define scan_shift_level
	@for netlist in $(4); do test -f $$netlist || { echo "scan-shift: no netlist $$netlist"; exit 1; }; done
	mkdir -p $(SCAN_SHIFT_BUILD)/$(1)
	set -o pipefail; $(PYTHON_EXE) tests/scan_shift/scan_chains.py --top $(3) $(foreach netlist,$(4),--netlist $(netlist)) \
	  --cells $(SCAN_SHIFT_BUILD)/cells.v --cells tb/models/fakeram_256x64.sv \
	  --chains $(SCAN_SHIFT_BUILD)/$(1)/chains.txt --stubs $(SCAN_SHIFT_BUILD)/$(1)/stubs.v \
	  | tee $(SCAN_SHIFT_BUILD)/$(1)/chains.log
	test $$(wc -l < $(SCAN_SHIFT_BUILD)/$(1)/chains.txt) -eq $(5)
	rm -rf $(SCAN_SHIFT_BUILD)/$(1)/sim
	@echo "scan-shift: building the $(1) simulation, log $(SCAN_SHIFT_BUILD)/$(1)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(2) --Mdir $(SCAN_SHIFT_BUILD)/$(1)/sim -o shift_sim -j 3 --build-jobs 3 \
	  --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 -MAKEFLAGS OPT_SLOW=-O0 \
	  tests/scan_shift/scan_shift_check.sv tests/scan_shift/$(2).sv $(4) \
	  $(SCAN_SHIFT_BUILD)/$(1)/stubs.v $(SCAN_SHIFT_BUILD)/cells.v tb/models/fakeram_256x64.sv \
	  > $(SCAN_SHIFT_BUILD)/$(1)/build.log 2>&1 || { grep -A3 '%Error' $(SCAN_SHIFT_BUILD)/$(1)/build.log | head -20; exit 1; }
	for seed in $(SCAN_SEEDS); do \
	  log=$(SCAN_SHIFT_BUILD)/$(1)/seed_$$seed.log; \
	  $(SCAN_SHIFT_BUILD)/$(1)/sim/shift_sim +chains=$(SCAN_SHIFT_BUILD)/$(1)/chains.txt \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	  echo "seed $$seed:"; grep -v '^- ' $$log; grep -h walltime $$log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $$log || exit 1; \
	done
	if [ -n "$(filter $(1),$(SCAN_FOUR_STATE))" ]; then \
	  log=$(SCAN_SHIFT_BUILD)/$(1)/four_state.log; \
	  iverilog -g2012 -s $(2) -o $(SCAN_SHIFT_BUILD)/$(1)/four_state.vvp tests/scan_shift/scan_shift_check.sv \
	    tests/scan_shift/$(2).sv $(4) $(SCAN_SHIFT_BUILD)/$(1)/stubs.v $(SCAN_SHIFT_BUILD)/cells.v \
	    tb/models/fakeram_256x64.sv || exit 1; \
	  vvp -n $(SCAN_SHIFT_BUILD)/$(1)/four_state.vvp +chains=$(SCAN_SHIFT_BUILD)/$(1)/chains.txt > $$log 2>&1; status=$$?; \
	  echo "four-state:"; cat $$log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $$log || exit 1; \
	fi
endef

scan-shift-slice: scan-shift-cells
	$(call scan_shift_level,slice,qsa_slice_shift_tb,qsa_slice,$(SCAN_SLICE_NETLIST),2)

scan-shift-top: scan-shift-cells
ifneq ($(SCAN_TOP_ODB),)
	@test -f $(SCAN_TOP_ODB) || { echo "scan-shift: no database $(SCAN_TOP_ODB)"; exit 1; }
	mkdir -p $(SCAN_SHIFT_BUILD)/top
	SCAN_ODB=$(SCAN_TOP_ODB) SCAN_NETLIST=$(SCAN_TOP_SOURCE) \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit tests/scan_shift/write_netlist.tcl
endif
	$(call scan_shift_level,top,qsa_top_shift_tb,qsa_top,$(SCAN_TOP_SOURCE) $(SCAN_SLICE_NETLIST),17)

# Capture cycle on the final netlists
# Each pattern is shifted in, one clock edge with scan enable low captures, and the unload is
# compared flop by flop with the D pins and clock pins that the bench samples before and at that edge.
# Both faults must then fail on every chain: scan enable held high through the edge, and no edge.
SCAN_CAPTURE_PATTERNS ?= 32
SCAN_CAPTURE_FAULTS = shift no_edge

.PHONY: scan-capture scan-capture-slice scan-capture-top

scan-capture: scan-capture-slice scan-capture-top

# Trace, build and capture one level: folder, bench, design module, netlists, chain count
define scan_capture_level
	@for netlist in $(4); do test -f $$netlist || { echo "scan-capture: no netlist $$netlist"; exit 1; }; done
	mkdir -p $(SCAN_SHIFT_BUILD)/$(1)
	set -o pipefail; $(PYTHON_EXE) tests/scan_shift/scan_chains.py --top $(3) $(foreach netlist,$(4),--netlist $(netlist)) \
	  --cells $(SCAN_SHIFT_BUILD)/cells.v --cells tb/models/fakeram_256x64.sv \
	  --chains $(SCAN_SHIFT_BUILD)/$(1)/chains.txt --stubs $(SCAN_SHIFT_BUILD)/$(1)/stubs.v \
	  --flops $(SCAN_SHIFT_BUILD)/$(1)/flops.txt --probes $(SCAN_SHIFT_BUILD)/$(1)/probes.svh \
	  > $(SCAN_SHIFT_BUILD)/$(1)/chains.log || { cat $(SCAN_SHIFT_BUILD)/$(1)/chains.log; exit 1; }
	test $$(wc -l < $(SCAN_SHIFT_BUILD)/$(1)/chains.txt) -eq $(5)
	rm -rf $(SCAN_SHIFT_BUILD)/$(1)/sim
	@echo "scan-capture: building the $(1) simulation, log $(SCAN_SHIFT_BUILD)/$(1)/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --top-module $(2) --Mdir $(SCAN_SHIFT_BUILD)/$(1)/sim -o capture_sim -j 3 --build-jobs 3 \
	  --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1 -MAKEFLAGS OPT_SLOW=-O0 \
	  +incdir+$(SCAN_SHIFT_BUILD)/$(1) tests/scan_shift/scan_capture_check.sv tests/scan_shift/$(2).sv $(4) \
	  $(SCAN_SHIFT_BUILD)/$(1)/stubs.v $(SCAN_SHIFT_BUILD)/cells.v tb/models/fakeram_256x64.sv \
	  > $(SCAN_SHIFT_BUILD)/$(1)/build.log 2>&1 || { grep -A3 '%Error' $(SCAN_SHIFT_BUILD)/$(1)/build.log | head -20; exit 1; }
	for seed in $(SCAN_SEEDS); do \
	  log=$(SCAN_SHIFT_BUILD)/$(1)/seed_$$seed.log; \
	  $(SCAN_SHIFT_BUILD)/$(1)/sim/capture_sim +chains=$(SCAN_SHIFT_BUILD)/$(1)/chains.txt \
	    +flops=$(SCAN_SHIFT_BUILD)/$(1)/flops.txt +patterns=$(SCAN_CAPTURE_PATTERNS) \
	    +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; status=$$?; \
	  echo "seed $$seed:"; grep -v '^- ' $$log; grep -h walltime $$log; \
	  test $$status -eq 0 && grep -q '^SCAN CAPTURE PASS' $$log || exit 1; \
	done
	@for fault in $(SCAN_CAPTURE_FAULTS); do \
	  log=$(SCAN_SHIFT_BUILD)/$(1)/fault_$$fault.log; \
	  $(SCAN_SHIFT_BUILD)/$(1)/sim/capture_sim +chains=$(SCAN_SHIFT_BUILD)/$(1)/chains.txt \
	    +flops=$(SCAN_SHIFT_BUILD)/$(1)/flops.txt +patterns=2 +capture_fault=$$fault \
	    +verilator+rand+reset+2 +verilator+seed+1 > $$log 2>&1; status=$$?; \
	  echo "fault $$fault: $$(grep '^SCAN CAPTURE' $$log)"; \
	  test $$status -ne 0 && grep -qx 'SCAN CAPTURE FAIL: $(5) of $(5) chains' $$log \
	    || { echo "scan-capture: fault $$fault is not seen on every chain"; exit 1; }; \
	done
endef

scan-capture-slice: scan-shift-cells
	$(call scan_capture_level,capture_slice,qsa_slice_capture_tb,qsa_slice,$(SCAN_SLICE_NETLIST),2)

scan-capture-top: scan-shift-cells
	$(call scan_capture_level,capture_top,qsa_top_capture_tb,qsa_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),17)
