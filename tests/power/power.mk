# Power from the bench's workloads: early on the slice's clock-tree database, final on both levels

POWER_BUILD ?= build/power
POWER_STAGE ?= 4_cts
POWER_WORKLOADS = full_load quarter_load idle
POWER_RESULTS = build/qsa_slice/results/asap7/qsa_slice/base
POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_CELL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_$(group)_*LVT_TT_nldm_2*.lib*))
POWER_RTL = rtl/qsa_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/qsa_top.sv

.PHONY: power-sim power-dump power-early power-final-sim power-final-runs power-final

# The trace declarations sit in the Slow files, one huge function each, which take minutes apiece
# at -O1 and seconds at -O0.
POWER_COMPILE = -j 3 --build-jobs 3 --output-split 20000 --output-split-cfuncs 2000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1

# Simulation model
# All eight slices run as the clock-tree netlist, with cell models that Yosys derives from the
# typical Liberty files, so the dump carries the database's instance and pin names. Many of
# those names begin with an underscore, which Verilator leaves out of a trace unless told.
power-sim:
	@test -n "$(POWER_CELL_LIBS)" || { echo "power: no typical Liberty files under $(POWER_LIB_DIR)"; exit 1; }
	mkdir -p $(POWER_BUILD)
	POWER_ODB=$(POWER_RESULTS)/$(POWER_STAGE).odb POWER_NETLIST=$(POWER_BUILD)/qsa_slice_$(POWER_STAGE).v \
	  $(OPENROAD) -no_init -no_splash -exit tests/power/netlist.tcl
	yosys -q -p "read_liberty -ignore_miss_func $(POWER_CELL_LIBS); write_verilog -noattr $(POWER_BUILD)/cells.v"
	rm -rf $(POWER_BUILD)/sim
	@echo "power: building the simulation, log $(POWER_BUILD)/sim.log"
	@verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --Mdir $(POWER_BUILD)/sim --prefix Vpower -o power_sim $(POWER_COMPILE) \
	  tests/power/qsa_power.vlt $(POWER_RTL) $(POWER_BUILD)/qsa_slice_$(POWER_STAGE).v $(POWER_BUILD)/cells.v \
	  tests/power/qsa_power_cells.v tb/models/fakeram_256x64.sv tb/qsa_tb.sv tests/power/qsa_power_dump.sv \
	  > $(POWER_BUILD)/sim.log 2>&1 || { grep -A3 '%Error' $(POWER_BUILD)/sim.log | head -20; exit 1; }

# Activity dumps
# Each workload runs twice: in full, where the netlist must pass the bench and the run prints
# its window, then again with the dump, which ends the run at the close of that window.
power-dump: power-sim
	@set -e; for workload in $(POWER_WORKLOADS); do \
	  $(POWER_BUILD)/sim/power_sim +test=$$workload > $(POWER_BUILD)/$$workload.bench.log 2>&1 || true; \
	  grep -qx "BENCH PASS" $(POWER_BUILD)/$$workload.bench.log || { echo "power: $$workload fails on the netlist"; exit 1; }; \
	  start=$$(sed -n 's/^FIGURE power_window_start_ns //p' $(POWER_BUILD)/$$workload.bench.log); \
	  end=$$(sed -n 's/^FIGURE power_window_end_ns //p' $(POWER_BUILD)/$$workload.bench.log); \
	  test -n "$$start" -a -n "$$end" || { echo "power: $$workload prints no power window"; exit 1; }; \
	  rm -f $(POWER_BUILD)/$$workload.vcd; \
	  $(POWER_BUILD)/sim/power_sim +test=$$workload +power_vcd=$(POWER_BUILD)/$$workload.vcd \
	    +power_start_ns=$$start +power_end_ns=$$end > $(POWER_BUILD)/$$workload.dump.log 2>&1; \
	  grep -q "^POWER DUMP" $(POWER_BUILD)/$$workload.dump.log || { echo "power: no dump for $$workload"; exit 1; }; \
	  echo "$$workload: window $$start to $$end ns"; \
	done

# Power at the typical corner
power-early: power-dump
	set -o pipefail; POWER_LIBS="$(POWER_CELL_LIBS) $(POWER_LIB_DIR)/fakeram_256x64.lib" \
	POWER_ODB=$(POWER_RESULTS)/$(POWER_STAGE).odb POWER_SDC=$(POWER_RESULTS)/$(POWER_STAGE).sdc \
	POWER_WIRE_RC=flow/common/wire_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	POWER_SCOPE=qsa_tb/dut/u_slice_0 POWER_DIR=$(POWER_BUILD) POWER_TABLE=$(POWER_BUILD)/power_early.tsv \
	POWER_WORKLOADS="$(foreach workload,$(POWER_WORKLOADS),$(workload) $(POWER_BUILD)/$(workload).vcd)" \
	  $(OPENROAD) -no_init -no_splash -threads 3 -exit tests/power/slice_power.tcl | tee $(POWER_BUILD)/power_early.log
	cat $(POWER_BUILD)/power_early.tsv

# Final netlists of both levels
# The slice's routed database stands for all eight instances. The top is read at POWER_TOP_STAGE,
# and a stage before routing has no SPEF, so its parasitics are then estimated from placement.
POWER_FINAL_BUILD ?= build/power_final
POWER_TOP_STAGE ?= 6_final
POWER_FINAL_TRACE ?= 1
POWER_TOP_RESULTS = $(if $(filter 6_final,$(POWER_TOP_STAGE)),$(QSA_TOP_RESULTS),$(QSA_TOP_BASE))
POWER_SLICE_ODB = $(POWER_RESULTS)/6_final.odb
POWER_SLICE_SPEF = $(POWER_RESULTS)/6_final.spef
POWER_SLICE_NETLIST ?= $(POWER_FINAL_BUILD)/qsa_slice_6_final.v
POWER_TOP_ODB = $(POWER_TOP_RESULTS)/$(POWER_TOP_STAGE).odb
POWER_TOP_SDC = $(POWER_TOP_RESULTS)/$(POWER_TOP_STAGE).sdc
POWER_TOP_SPEF = $(if $(filter 6_final,$(POWER_TOP_STAGE)),$(POWER_TOP_RESULTS)/6_final.spef)
POWER_TOP_NETLIST = $(POWER_FINAL_BUILD)/qsa_top_$(POWER_TOP_STAGE).v
POWER_SLICE_LIB = build/qsa_slice/views/qsa_slice_typical.lib
POWER_SLICE_SCOPES = $(foreach slice,0 1 2 3 4 5 6 7,qsa_tb/dut/u_slice_$(slice))

$(POWER_FINAL_BUILD)/qsa_slice_6_final.v: $(POWER_SLICE_ODB)
	mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit tests/power/netlist.tcl

$(POWER_TOP_NETLIST): $(POWER_TOP_ODB)
	mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit tests/power/netlist.tcl

# Simulation model
POWER_FINAL_SIM = $(POWER_FINAL_BUILD)/sim/power_sim
POWER_FINAL_SOURCES = rtl/qsa_pkg.sv tb/qsa_tb.sv tb/models/fakeram_256x64.sv tests/power/qsa_power_cells.v \
  tests/power/qsa_power_dump.sv tests/power/qsa_bank_enable_monitor.sv tests/power/qsa_power_final.vlt

power-final-sim: $(POWER_FINAL_SIM)

$(POWER_FINAL_SIM): $(POWER_SLICE_NETLIST) $(POWER_TOP_NETLIST) $(POWER_FINAL_SOURCES)
	@test -n "$(POWER_CELL_LIBS)" || { echo "power: no typical Liberty files under $(POWER_LIB_DIR)"; exit 1; }
	yosys -q -p "read_liberty -ignore_miss_func $(POWER_CELL_LIBS); write_verilog -noattr $(POWER_FINAL_BUILD)/cells.v"
	rm -rf $(POWER_FINAL_BUILD)/sim
	@echo "power: building the simulation, log $(POWER_FINAL_BUILD)/sim.log"
	@verilator --binary --timing $(if $(filter 1,$(POWER_FINAL_TRACE)),--trace --trace-underscore tests/power/qsa_power_final.vlt) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --Mdir $(POWER_FINAL_BUILD)/sim --prefix Vpower -o power_sim $(POWER_COMPILE) \
	  rtl/qsa_pkg.sv $(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST) $(POWER_FINAL_BUILD)/cells.v \
	  tests/power/qsa_power_cells.v tb/models/fakeram_256x64.sv tb/qsa_tb.sv tests/power/qsa_power_dump.sv \
	  tests/power/qsa_bank_enable_monitor.sv \
	  > $(POWER_FINAL_BUILD)/sim.log 2>&1 || { grep -A3 '%Error' $(POWER_FINAL_BUILD)/sim.log | head -20; exit 1; }

# Workload runs and SRAM enables
# As above, each workload runs in full on the netlists first. The second run repeats it with the
# window, which the dump closes, and every slice's bound monitor reports its four banks at the end.
power-final-runs: $(POWER_FINAL_SIM)
	@set -e; for workload in $(POWER_WORKLOADS); do \
	  $(POWER_FINAL_BUILD)/sim/power_sim +test=$$workload > $(POWER_FINAL_BUILD)/$$workload.bench.log 2>&1 || true; \
	  grep -qx "BENCH PASS" $(POWER_FINAL_BUILD)/$$workload.bench.log && ! grep -q "BENCH FAIL" $(POWER_FINAL_BUILD)/$$workload.bench.log \
	    || { echo "power: $$workload fails on the netlists"; exit 1; }; \
	  start=$$(sed -n 's/^FIGURE power_window_start_ns //p' $(POWER_FINAL_BUILD)/$$workload.bench.log); \
	  end=$$(sed -n 's/^FIGURE power_window_end_ns //p' $(POWER_FINAL_BUILD)/$$workload.bench.log); \
	  test -n "$$start" -a -n "$$end" || { echo "power: $$workload prints no power window"; exit 1; }; \
	  rm -f $(POWER_FINAL_BUILD)/$$workload.vcd; \
	  $(POWER_FINAL_BUILD)/sim/power_sim +test=$$workload +power_start_ns=$$start +power_end_ns=$$end \
	    $(if $(filter 1,$(POWER_FINAL_TRACE)),+power_vcd=$(POWER_FINAL_BUILD)/$$workload.vcd) \
	    > $(POWER_FINAL_BUILD)/$$workload.dump.log 2>&1 || true; \
	  $(if $(filter 1,$(POWER_FINAL_TRACE)),grep -q "^POWER DUMP" $(POWER_FINAL_BUILD)/$$workload.dump.log || { echo "power: no dump for $$workload"; exit 1; };) \
	  grep "^SRAM ENABLE" $(POWER_FINAL_BUILD)/$$workload.dump.log > $(POWER_FINAL_BUILD)/$$workload.enable.txt || true; \
	  echo "$$workload: window $$start to $$end ns"; \
	done
	set -o pipefail; POWER_DIR=$(POWER_FINAL_BUILD) POWER_WORKLOADS="$(POWER_WORKLOADS)" tclsh tests/power/enable_summary.tcl \
	  | tee $(POWER_FINAL_BUILD)/enable_check.txt

# Power at the typical corner
# One session per level and workload, three at a time on one thread each. The slice session reads
# the dump once for each of the eight instances.
POWER_ANNOTATION_FLOOR ?= 95
power-final: power-final-runs
	@set -e; for level in slice top; do \
	  pids=""; \
	  for workload in $(POWER_WORKLOADS); do \
	    if [ $$level = slice ]; then \
	      odb=$(POWER_SLICE_ODB); sdc=$(POWER_RESULTS)/6_final.sdc; spef=$(POWER_SLICE_SPEF); scopes="$(POWER_SLICE_SCOPES)"; \
	      libs="$(POWER_CELL_LIBS) $(POWER_LIB_DIR)/fakeram_256x64.lib"; \
	    else \
	      odb=$(POWER_TOP_ODB); sdc=$(POWER_TOP_SDC); spef="$(POWER_TOP_SPEF)"; scopes=qsa_tb/dut; \
	      libs="$(POWER_CELL_LIBS) $(POWER_SLICE_LIB)"; \
	    fi; \
	    POWER_LIBS="$$libs" POWER_ODB=$$odb POWER_SDC=$$sdc POWER_SPEF="$$spef" POWER_SCOPES="$$scopes" \
	    POWER_LEVEL=$$level POWER_WORKLOAD=$$workload POWER_VCD=$(POWER_FINAL_BUILD)/$$workload.vcd \
	    POWER_WIRE_RC=flow/common/wire_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    POWER_DIR=$(POWER_FINAL_BUILD) POWER_TABLE=$(POWER_FINAL_BUILD)/$$workload.$$level.tsv \
	    POWER_ANNOTATION_FLOOR=$(POWER_ANNOTATION_FLOOR) \
	      $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/power/block_power.tcl \
	      > $(POWER_FINAL_BUILD)/$$workload.$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h "pins annotated\|ESTIMATE\|Error\|error" $(POWER_FINAL_BUILD)/*.$$level.log || true; \
	  test $$status -eq 0 || { echo "power: a $$level session failed"; exit 1; }; \
	done
	POWER_DIR=$(POWER_FINAL_BUILD) POWER_WORKLOADS="$(POWER_WORKLOADS)" tclsh tests/power/power_summary.tcl

# Breakdown of the final netlists' power
# The same dumps and databases as power-final, split per unit into the clock tree above the local
# gates, the gates, the gated branches, registers, logic and leakage. The dumps and ratios of an
# earlier power-final are reused as they stand, so the breakdown always describes those figures.
POWER_BREAKDOWN_BUILD ?= build/power_breakdown
POWER_FINAL_DUMPS = $(foreach workload,$(POWER_WORKLOADS),$(POWER_FINAL_BUILD)/$(workload).vcd)

.PHONY: power-breakdown

# power-final exits non-zero when a ratio misses, which is the case the breakdown is for, so only a
# missing table stops here.
$(POWER_FINAL_DUMPS) $(POWER_FINAL_BUILD)/power_final.tsv &:
	rm -f $(POWER_FINAL_BUILD)/power_final.tsv
	$(MAKE) --no-print-directory power-final || test -s $(POWER_FINAL_BUILD)/power_final.tsv

power-breakdown: | $(POWER_FINAL_DUMPS) $(POWER_FINAL_BUILD)/power_final.tsv
	mkdir -p $(POWER_BREAKDOWN_BUILD)
	@set -e; for level in slice top; do \
	  pids=""; \
	  for workload in $(POWER_WORKLOADS); do \
	    if [ $$level = slice ]; then \
	      odb=$(POWER_SLICE_ODB); sdc=$(POWER_RESULTS)/6_final.sdc; spef=$(POWER_SLICE_SPEF); scopes="$(POWER_SLICE_SCOPES)"; \
	      libs="$(POWER_CELL_LIBS) $(POWER_LIB_DIR)/fakeram_256x64.lib"; \
	    else \
	      odb=$(POWER_TOP_ODB); sdc=$(POWER_TOP_SDC); spef="$(POWER_TOP_SPEF)"; scopes=qsa_tb/dut; \
	      libs="$(POWER_CELL_LIBS) $(POWER_SLICE_LIB)"; \
	    fi; \
	    POWER_LIBS="$$libs" POWER_ODB=$$odb POWER_SDC=$$sdc POWER_SPEF="$$spef" POWER_SCOPES="$$scopes" \
	    POWER_LEVEL=$$level POWER_WORKLOAD=$$workload POWER_VCD=$(POWER_FINAL_BUILD)/$$workload.vcd \
	    POWER_WIRE_RC=flow/common/wire_rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    POWER_ANNOTATION_FLOOR=$(POWER_ANNOTATION_FLOOR) \
	    POWER_TABLE=$(POWER_BREAKDOWN_BUILD)/$$workload.$$level.tsv \
	      $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/power/breakdown.tcl \
	      > $(POWER_BREAKDOWN_BUILD)/$$workload.$$level.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  grep -h "^breakdown\|Error" $(POWER_BREAKDOWN_BUILD)/*.$$level.log || true; \
	  test $$status -eq 0 || { echo "power: a $$level breakdown session failed"; exit 1; }; \
	done
	POWER_DIR=$(POWER_BREAKDOWN_BUILD) POWER_FINAL_TABLE=$(POWER_FINAL_BUILD)/power_final.tsv \
	  POWER_WORKLOADS="$(POWER_WORKLOADS)" tclsh tests/power/breakdown_summary.tcl
