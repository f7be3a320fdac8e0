# Design checks on each level's database

OPENROAD ?= openroad
DESIGN_CHECKS_BUILD = $(CURDIR)/build/design_checks
DESIGN_CHECK_SLICE_RESULTS = $(CURDIR)/build/qsa_slice/results/asap7/qsa_slice/base
DESIGN_CHECK_TOP_RESULTS = $(CURDIR)/$(QSA_TOP_RESULTS)

# Routed databases by default
# Another stage is checked by naming it, for example DESIGN_CHECK_TOP_ODB=$(QSA_TOP_BASE)/4_cts.odb.
DESIGN_CHECK_SLICE_ODB ?= $(DESIGN_CHECK_SLICE_RESULTS)/6_final.odb
DESIGN_CHECK_SLICE_START_ODB ?= $(DESIGN_CHECK_SLICE_RESULTS)/1_synth.odb
DESIGN_CHECK_TOP_ODB ?= $(DESIGN_CHECK_TOP_RESULTS)/6_final.odb
DESIGN_CHECK_TOP_SDC ?= $(DESIGN_CHECK_TOP_ODB:.odb=.sdc)
DESIGN_CHECK_TOP_SPEF ?= $(DESIGN_CHECK_TOP_ODB:.odb=.spef)

# Liberty of each corner as the top flow reads it, the slice's view among them
DESIGN_CHECK_TOP_SETTING = $(MAKE) -s -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/qsa_top/config.mk

DESIGN_CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -threads 3 -exit

.PHONY: design-checks design-checks-slice design-checks-top

design-checks:
	@status=0; \
	$(MAKE) --no-print-directory design-checks-slice || status=1; \
	$(MAKE) --no-print-directory design-checks-top || status=1; \
	exit $$status

design-checks-slice:
	mkdir -p $(DESIGN_CHECKS_BUILD)
	@set -o pipefail; \
	DESIGN_CHECK_LEVEL=slice DESIGN_CHECK_ODB=$(DESIGN_CHECK_SLICE_ODB) DESIGN_CHECK_START_ODB=$(DESIGN_CHECK_SLICE_START_ODB) \
	  $(DESIGN_CHECK_OPENROAD) tests/design_checks/design_checks.tcl 2>&1 | tee $(DESIGN_CHECKS_BUILD)/slice.log

# One timing session for each corner, since with both loaded a clock's latency can mix them.
design-checks-top:
	mkdir -p $(DESIGN_CHECKS_BUILD)
	@set -o pipefail; \
	status=0; \
	DESIGN_CHECK_LEVEL=top DESIGN_CHECK_ODB=$(DESIGN_CHECK_TOP_ODB) DESIGN_CHECK_SLICE_ODB=$(DESIGN_CHECK_SLICE_ODB) \
	  $(DESIGN_CHECK_OPENROAD) tests/design_checks/design_checks.tcl 2>&1 | tee $(DESIGN_CHECKS_BUILD)/top.log || status=1; \
	for corner in slow fast; do \
	  upper=$${corner^^}; \
	  libs=$$($(DESIGN_CHECK_TOP_SETTING) print-$${upper}_LIB_FILES | sed -n "s/^$${upper}_LIB_FILES: //p"); \
	  slice_lib=$$($(DESIGN_CHECK_TOP_SETTING) print-SLICE_LIB_$${upper} | sed -n "s/^SLICE_LIB_$${upper}: //p"); \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_LIBS="$$libs" \
	  CLOCK_CHECK_SLICE_LIB="$$slice_lib" CLOCK_CHECK_ODB=$(DESIGN_CHECK_TOP_ODB) \
	  CLOCK_CHECK_SDC=$(DESIGN_CHECK_TOP_SDC) CLOCK_CHECK_SPEF=$(DESIGN_CHECK_TOP_SPEF) \
	    $(DESIGN_CHECK_OPENROAD) tests/design_checks/clock_tree.tcl > $(DESIGN_CHECKS_BUILD)/clock_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[WARNING' $(DESIGN_CHECKS_BUILD)/clock_$$corner.log; \
	done; \
	exit $$status
