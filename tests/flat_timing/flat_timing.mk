# Flat timing across the hierarchy, included by the root Makefile

FLAT_BUILD ?= build/flat_timing
FLAT_TOP_NETLIST ?= $(QSA_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(QSA_TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= build/qsa_slice/views/qsa_slice.v
FLAT_SLICE_SPEF ?= build/qsa_slice/views/qsa_slice.spef
FLAT_SLICES ?= u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7
FLAT_SDC_DIR ?= constraints
FLAT_MODES ?= func shift bist
FLAT_CORNERS ?= slow fast
FLAT_NO_TOP_SPEF ?= 0
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_PATHS ?= 10
FLAT_THREADS ?= 3
STA ?= sta

# Liberty of each corner
# The kit's files are those the top's flow lists for the Vt flavours it uses. The SRAM has a
# typical view alone, which every corner reads.
flat_setting = $(shell $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/qsa_top/config.mk print-$(1) | sed -n 's/^$(1): //p')
FLAT_LIBS_slow ?= $(call flat_setting,WC_NLDM_LIB_FILES)
FLAT_LIBS_fast ?= $(call flat_setting,BC_NLDM_LIB_FILES)
FLAT_LIBS_typical ?= $(call flat_setting,TC_NLDM_LIB_FILES)
FLAT_SRAM_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: flat-timing flat-timing-cts-netlist

# Sessions
# Each corner and mode is timed in an sta session of its own. With two corners loaded the
# timer mixes their delays, and it has no way to drop one mode's constraints for the next.
# A session always ends with its exit status written down, so that the summary sees every one
# (make -j3 runs three at once).
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))
flat_corner = $(word 1,$(subst _, ,$(1)))
flat_mode = $(word 2,$(subst _, ,$(1)))

flat-session-%:
	mkdir -p $(FLAT_BUILD)
	rm -f $(addprefix $(FLAT_BUILD)/$*.,tsv tsv.partial rpt problems annotation log time status)
	FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) FLAT_OUT=$(FLAT_BUILD) \
	FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" FLAT_SRAM_LIBS="$(FLAT_SRAM_LIBS)" \
	FLAT_TOP_NETLIST="$(FLAT_TOP_NETLIST)" FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_NO_TOP_SPEF="$(FLAT_NO_TOP_SPEF)" \
	FLAT_SLICE_NETLIST="$(FLAT_SLICE_NETLIST)" FLAT_SLICE_SPEF="$(FLAT_SLICE_SPEF)" FLAT_SLICES="$(FLAT_SLICES)" \
	FLAT_SDC=$(FLAT_SDC_DIR)/qsa_top_$(call flat_mode,$*).sdc \
	FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PATHS=$(FLAT_PATHS) \
	  /usr/bin/time -f "%e %M" -o $(FLAT_BUILD)/$*.time \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit tests/flat_timing/flat_timing.tcl \
	  > $(FLAT_BUILD)/$*.log 2>&1; echo $$? > $(FLAT_BUILD)/$*.status

# Summary
# The combined table goes to the screen and each corner's to $(FLAT_BUILD)/CORNER.tsv, with its
# paths in CORNER.rpt. A negative slack, a missing input or result, a bare net count over the
# limit, a mode without a clock, an sta error or a run without the top's SPEF fails the target.
# The check was seen to fail on a missing slice SPEF, in every session (exit status 2):
#   make flat-timing FLAT_BUILD=build/flat_timing/bad FLAT_SLICE_SPEF=build/flat_timing/none.spef
#   FAIL slow/func: missing input build/flat_timing/none.spef
#   FAIL slow/func: no table, the session did not finish
# A development run on the clock-tree top (make flat-timing-cts-netlist, then FLAT_TOP_NETLIST set
# to its output, FLAT_TOP_SPEF empty and FLAT_NO_TOP_SPEF=1) fails as an estimate, by design.
flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	tclsh tests/flat_timing/summary.tcl $(FLAT_BUILD) "$(FLAT_CORNERS)" "$(FLAT_MODES)"

# Netlist of the top's clock-tree database, for runs before the final one exists
flat-timing-cts-netlist:
	mkdir -p $(FLAT_BUILD)
	FLAT_NETLIST_ODB=$(QSA_TOP_BASE)/4_cts.odb FLAT_NETLIST_OUT=$(FLAT_BUILD)/qsa_top_4_cts.v \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/flat_timing/write_netlist.tcl
