# Read-back check of the hand-off views, included by the root Makefile

VIEWS_CHECK_BUILD ?= build/views_check
VIEWS_THREADS ?= 3
STA ?= sta
VIEWS_SLICE_DIR ?= $(SLICE_VIEWS)
VIEWS_TOP_DIR ?= $(TOP_VIEWS)

# Kit files as each level's flow lists them
views_kit = $(shell $(MAKE) -s -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')
VIEWS_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# The check was seen to fail on a damaged copy of the slice views (GDS and SPEF cut short, the shift SDC
# removed, the typical Liberty cut short, the busy pin dropped from the LEF), with ten failures:
#   make views-check-slice VIEWS_SLICE_DIR=$PWD/build/views_damaged/qsa_slice VIEWS_CHECK_BUILD=build/views_check_damaged
#   FAIL qsa_slice.gds does not read: Unexpected end-of-file (position=999992, record number=79868, cell=qsa_slice) ...
#   FAIL qsa_slice_slow.lib: 241 LEF pins, 0 missing or turned {}, 1 not in the LEF {busy}, 408 timing arc sets
# and with the shift SDC copied over the bist one:
#   FAIL qsa_slice_bist.sdc at slow: clocks {core_clk 10000.000000}, test_scan_en 1, ...
# and on the top's abstract as the writer leaves it, with each layer covered over the L's bounding box:
#   FAIL qsa_top.lef: class BLOCK, 602.000 x 302.000 um, 578 signal pins, ..., 20 obstructions, 20 outside the die
.PHONY: views-check views-check-slice views-check-top

views-check:
	@status=0; \
	$(MAKE) --no-print-directory views-check-slice || status=1; \
	$(MAKE) --no-print-directory views-check-top || status=1; \
	exit $$status

views-check-slice:
	@VIEWS_DESIGN=qsa_slice VIEWS_DIR=$(VIEWS_SLICE_DIR) VIEWS_SOURCE=$(VIEW_SOURCE) \
	VIEWS_CHECK_OUT=$(VIEWS_CHECK_BUILD)/qsa_slice VIEWS_THREADS=$(VIEWS_THREADS) \
	VIEWS_LEFS="$(call views_kit,qsa_slice,TECH_LEF) $(call views_kit,qsa_slice,SC_LEF) $(call views_kit,qsa_slice,ADDITIONAL_LEFS)" \
	VIEWS_LIBS_slow="$(call views_kit,qsa_slice,WC_NLDM_LIB_FILES) $(VIEWS_SRAM_LIB)" \
	VIEWS_LIBS_typical="$(call views_kit,qsa_slice,TC_NLDM_LIB_FILES) $(VIEWS_SRAM_LIB)" \
	VIEWS_LIBS_fast="$(call views_kit,qsa_slice,BC_NLDM_LIB_FILES) $(VIEWS_SRAM_LIB)" \
	OPENROAD=$(OPENROAD) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) \
	  bash tests/views/views_check.sh

# The top's netlist takes the slice from its Liberty view of the same corner.
views-check-top:
	@VIEWS_DESIGN=qsa_top VIEWS_DIR=$(VIEWS_TOP_DIR) VIEWS_SOURCE=6_final \
	VIEWS_CHECK_OUT=$(VIEWS_CHECK_BUILD)/qsa_top VIEWS_THREADS=$(VIEWS_THREADS) \
	VIEWS_LEFS="$(call views_kit,qsa_top,TECH_LEF) $(call views_kit,qsa_top,SC_LEF)" \
	VIEWS_DIE_AREA="$(call views_kit,qsa_top,DIE_AREA)" \
	VIEWS_LIBS_slow="$(call views_kit,qsa_top,WC_NLDM_LIB_FILES) $(VIEWS_SLICE_DIR)/qsa_slice_slow.lib" \
	VIEWS_LIBS_typical="$(call views_kit,qsa_top,TC_NLDM_LIB_FILES) $(VIEWS_SLICE_DIR)/qsa_slice_typical.lib" \
	VIEWS_LIBS_fast="$(call views_kit,qsa_top,BC_NLDM_LIB_FILES) $(VIEWS_SLICE_DIR)/qsa_slice_fast.lib" \
	OPENROAD=$(OPENROAD) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE) \
	  bash tests/views/views_check.sh
