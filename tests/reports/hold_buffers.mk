# Hold buffers of the top after the clock tree, included by the root Makefile

# The database is HOLD_RESULTS/HOLD_STAGE.odb with its .sdc, and a .spef beside it when there is one.
# Buffers that HOLD_BEFORE already holds are left out. The slice views are taken from the same build,
# for example make hold-buffers HOLD_RESULTS=/var/cache/qsa/rel/build/qsa_top/results/asap7/qsa_top/base
HOLD_BUILD ?= $(CURDIR)/build/hold_buffers
HOLD_RESULTS ?= $(CURDIR)/$(QSA_TOP_BASE)
HOLD_STAGE ?= 4_cts
HOLD_BEFORE ?= 3_place
HOLD_SLICE_VIEWS ?= $(abspath $(HOLD_RESULTS)/../../../../../qsa_slice/views)
HOLD_CORES ?= 4

.PHONY: hold-buffers

hold-buffers:
	mkdir -p $(HOLD_BUILD)
	HOLD_STAGE=$(HOLD_STAGE) HOLD_BEFORE=$(HOLD_BEFORE) HOLD_REPORT=$(HOLD_BUILD)/hold_buffers_$(HOLD_STAGE).txt \
	  $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/qsa_top/config.mk \
	  WORK_HOME=$(HOLD_BUILD) \
	  RESULTS_DIR=$(abspath $(HOLD_RESULTS)) \
	  SLICE_VIEWS=$(HOLD_SLICE_VIEWS) \
	  NUM_CORES=$(HOLD_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/tests/reports/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers_$(HOLD_STAGE)
