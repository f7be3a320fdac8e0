# Scan enable delay, included by the root Makefile
# Times test_scan_en as a switching input on the routed top at SS, which sign-off's modes hold by case
# analysis. SE_PERIOD is the test clock (10 ns in the specification's scan modes). It was seen to fail at
# SE_PERIOD=3000, where the enable's 3.5 ns tree leaves a negative slack.

SE_BUILD ?= build/scan_enable
SE_PERIOD ?= 10000
SE_TOP_RESULTS ?= $(QSA_TOP_RESULTS)
SE_SLICE_VIEWS ?= build/qsa_slice/views

.PHONY: scan-enable-delay

scan-enable-delay: $(SE_TOP_RESULTS)/6_final.odb $(SE_TOP_RESULTS)/6_final.spef $(SE_SLICE_VIEWS)/qsa_slice_slow.lib
	mkdir -p $(SE_BUILD)
	set -o pipefail; SE_LIBS="$(FLAT_LIBS_slow) $(FLAT_SRAM_LIBS)" SE_SLICE_LIB=$(SE_SLICE_VIEWS)/qsa_slice_slow.lib \
	SE_ODB=$(SE_TOP_RESULTS)/6_final.odb SE_SPEF=$(SE_TOP_RESULTS)/6_final.spef SE_PERIOD=$(SE_PERIOD) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/scan_enable/scan_enable.tcl 2>&1 | tee $(SE_BUILD)/scan_enable.log \
	  | grep -v '^Warning\|^\[WARNING'
	grep -q '^SCAN ENABLE PASS' $(SE_BUILD)/scan_enable.log
