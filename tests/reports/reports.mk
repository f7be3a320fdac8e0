# Timing and IR reports of the routed levels, included by the root Makefile

REPORTS_BUILD ?= build/reports
REPORT_CORES ?= 3
# Names the runs in the reports' headings
REPORT_LABEL ?= the databases under build/
REPORT_SLICE_RESULTS = build/qsa_slice/results/asap7/qsa_slice/base
REPORT_TOP_RESULTS = $(QSA_TOP_RESULTS)
REPORT_SLICE_VIEWS = build/qsa_slice/views
, := ,

REPORT_SLICE_INPUTS = $(REPORT_SLICE_RESULTS)/6_final.odb $(REPORT_SLICE_RESULTS)/6_final.gds constraints/qsa_slice.sdc \
  signoff/qsa_slice.toml signoff/qsa_slice.limits.toml
REPORT_TOP_INPUTS = $(REPORT_TOP_RESULTS)/6_final.odb $(REPORT_TOP_RESULTS)/6_final.gds $(wildcard constraints/qsa_top_*.sdc) \
  signoff/qsa_top.toml signoff/qsa_top.limits.toml signoff/qsa_top_bumps.toml \
  $(foreach corner,slow typical fast,$(REPORT_SLICE_VIEWS)/qsa_slice_$(corner).lib) $(REPORT_SLICE_VIEWS)/qsa_slice.gds

# Sign-off runs
# Each report reads a run of the sign-off command limited to its own checks, in a folder of its own. The
# run's exit status goes beside the folder, which the command empties at the start. The top's IR counts each
# slice with the power figure of a slice run in the same parent folder, made on the same GDS. So the IR runs sit
# apart from the timing runs, and the slice's includes the power check and LVS, the quickest check that reads
# the GDS. Without them the top took the slices at no power and read 0.47% where 1.19% was due.
# Exit status 1 (SIGNOFF FAIL) is a result for the summary to list; anything above it (an unreadable
# configuration, a crash, a kill) stops the target and leaves no status, so the run is made again.
report_signoff = mkdir -p $(dir $(1)); rm -f $(1).status; \
  /usr/bin/time -f "%e" -o $(1).time $(SIGNOFF) run signoff/$(2).toml --only $(3) -j $(REPORT_CORES) --out $(1) \
  > $(1).log 2>&1; echo $$? > $(1).status; tail -n 1 $(1).log; [ "$$(cat $(1).status)" -le 1 ]

$(REPORTS_BUILD)/timing/signoff/qsa_slice.status: $(REPORT_SLICE_INPUTS)
	$(call report_signoff,$(REPORTS_BUILD)/timing/signoff/qsa_slice,qsa_slice,slack$(,)clocks$(,)electrical$(,)sdc)

$(REPORTS_BUILD)/timing/signoff/qsa_top.status: $(REPORT_TOP_INPUTS)
	$(call report_signoff,$(REPORTS_BUILD)/timing/signoff/qsa_top,qsa_top,slack$(,)clocks$(,)electrical$(,)sdc)

$(REPORTS_BUILD)/ir/signoff/qsa_slice.status: $(REPORT_SLICE_INPUTS)
	$(call report_signoff,$(REPORTS_BUILD)/ir/signoff/qsa_slice,qsa_slice,power$(,)ir$(,)lvs)

$(REPORTS_BUILD)/ir/signoff/qsa_top.status: $(REPORT_TOP_INPUTS) $(REPORTS_BUILD)/ir/signoff/qsa_slice.status
	$(call report_signoff,$(REPORTS_BUILD)/ir/signoff/qsa_top,qsa_top,power$(,)ir)

# Flat timing at all three corners
# tests/flat_timing times every mode of the top with the slice netlists and parasitics in place. Its verdict
# goes into the summary, so a miss there does not stop the other reports.
REPORT_FLAT = $(REPORTS_BUILD)/timing/flat
REPORT_FLAT_INPUTS = $(REPORT_TOP_RESULTS)/6_final.v $(REPORT_TOP_RESULTS)/6_final.spef $(REPORT_SLICE_VIEWS)/qsa_slice.v \
  $(REPORT_SLICE_VIEWS)/qsa_slice.spef $(wildcard constraints/qsa_top_*.sdc)

# The sub-make goes through a variable of its own, because a line that names MAKE runs even under make -n,
# and this one would then write a status for sessions that never ran.
REPORT_FLAT_MAKE = $(MAKE)

$(REPORT_FLAT).status: $(REPORT_FLAT_INPUTS)
	mkdir -p $(REPORT_FLAT)
	rm -f $@
	$(REPORT_FLAT_MAKE) --no-print-directory flat-timing FLAT_BUILD=$(REPORT_FLAT) FLAT_CORNERS="slow typical fast" \
	  FLAT_THREADS=$(REPORT_CORES) > $(REPORT_FLAT).log 2>&1; echo $$? > $@
	tail -n 1 $(REPORT_FLAT).log

# Clock insertion and skew of the routed top at each corner
# The slice's own tree comes from its Liberty view of the same corner.
REPORT_CLOCK = $(REPORTS_BUILD)/timing/clock
report_kit_libs_slow = $(call flat_setting,WC_NLDM_LIB_FILES)
report_kit_libs_typical = $(call flat_setting,TC_NLDM_LIB_FILES)
report_kit_libs_fast = $(call flat_setting,BC_NLDM_LIB_FILES)

$(REPORT_CLOCK)_%.status: $(REPORT_TOP_RESULTS)/6_final.odb $(REPORT_TOP_RESULTS)/6_final.spef $(REPORT_SLICE_VIEWS)/qsa_slice_%.lib
	mkdir -p $(dir $@)
	rm -f $@
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CHECK_CORNER=$* CLOCK_CHECK_LIBS="$(report_kit_libs_$*)" \
	CLOCK_CHECK_SLICE_LIB=$(REPORT_SLICE_VIEWS)/qsa_slice_$*.lib CLOCK_CHECK_ODB=$(REPORT_TOP_RESULTS)/6_final.odb \
	CLOCK_CHECK_SDC=$(REPORT_TOP_RESULTS)/6_final.sdc CLOCK_CHECK_SPEF=$(REPORT_TOP_RESULTS)/6_final.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(REPORT_CORES) -exit tests/design_checks/clock_tree.tcl \
	  > $(REPORT_CLOCK)_$*.log 2>&1; echo $$? > $@
	tail -n 1 $(REPORT_CLOCK)_$*.log

# Timing reports
# The summary lists what each source measured, copies the worst setup and hold path of every level, mode and
# corner, and fails on a missing or unreadable report as well as on a miss. It was seen to fail on a flat
# folder whose sessions had never run:
#   flat timing gave no verdict
#   missing build/reports/timing/flat/slow.tsv
REPORT_TIMING_PARTS = $(REPORTS_BUILD)/timing/signoff/qsa_slice.status $(REPORTS_BUILD)/timing/signoff/qsa_top.status \
  $(REPORT_FLAT).status $(foreach corner,slow typical fast,$(REPORT_CLOCK)_$(corner).status)
.PHONY: timing-reports ir-reports

timing-reports: $(REPORT_TIMING_PARTS)
	$(PYTHON_EXE) tests/reports/timing_summary.py $(REPORTS_BUILD)/timing "$(REPORT_LABEL)"

# IR reports
# The sign-off command measures each level at the full-load workload and has no setting that scales the load.
# The summary adds the two levels per rail, scales the sum to 1.25 times full load, which a static drop
# follows, and draws a map of each rail. It was seen to fail on a top run that took the slices at no power:
#   the top's run did not count each slice at the slice run's 23.08 mW
REPORT_IR_PARTS = $(REPORTS_BUILD)/ir/signoff/qsa_slice.status $(REPORTS_BUILD)/ir/signoff/qsa_top.status

ir-reports: $(REPORT_IR_PARTS)
	$(PYTHON_EXE) tests/reports/ir_summary.py $(REPORTS_BUILD)/ir "$(REPORT_LABEL)"

# DRC windows
# Which windows each sign-off DRC run read (the release run's and any --seed draws), and how many they share.
# DRC_RUNS lists NAME=FOLDER pairs, each FOLDER a run's drc/ folder.
DRC_RUNS ?= release=build/signoff/qsa_top/drc
.PHONY: drc-windows
drc-windows:
	mkdir -p $(REPORTS_BUILD)/drc
	set -o pipefail; $(PYTHON_EXE) tests/reports/drc_windows.py $(REPORTS_BUILD)/drc $(DRC_RUNS) | tee $(REPORTS_BUILD)/drc/summary.txt
