# Carnotite-QSA build targets

SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# Slice flow
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has
# no scan twin and is kept out.
SLICE_BUILD = $(CURDIR)/build/qsa_slice
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/qsa_slice/base
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_CORES ?= 8
SLICE_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/qsa_slice/config.mk \
  WORK_HOME=$(SLICE_BUILD) \
  NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
slice_setting = $(shell $(SLICE_MAKE) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice

synth-slice:
	$(SLICE_MAKE) synth

floorplan-slice: synth-slice
	$(SLICE_MAKE) floorplan

place-slice: floorplan-slice
	$(SLICE_MAKE) place

cts-slice: place-slice
	$(SLICE_MAKE) cts

grt-slice: cts-slice
	$(SLICE_MAKE) grt

route-slice: grt-slice
	$(SLICE_MAKE) route

final-slice: route-slice
	$(SLICE_MAKE) finish

# Slice reports
# STAGE names a result of the flow (3_place, 4_cts, 5_route, 6_final).
STAGE ?= 3_place
.PHONY: report-slice image-slice image-slice-route floorplan-check early-slice

report-slice:
	$(SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl REPORT_STAGE=$(STAGE) RUN_LOG_NAME_STEM=report_$(STAGE)

image-slice: place-slice
	IMAGE_ODB=$(SLICE_RESULTS)/$(STAGE).odb IMAGE_BOXES=$(SLICE_BUILD)/$(STAGE)_boxes.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl
	IMAGE_BOXES=$(SLICE_BUILD)/$(STAGE)_boxes.txt IMAGE_FILE=runs/qsa_slice_place.png \
	  $(PYTHON_EXE) flow/common/image.py

# Picture of the routed slice from its GDS, upper metals only
# It reads the GDS of the slice's views and runs no flow step: the flow's finish step writes 6_final.gds
# again on every call, with the time in its header, and the top's sign-off accepts the slice only if the
# slice's own sign-off judged the very GDS that the top names (build/qsa_slice/views/qsa_slice.gds).
image-slice-route:
	IMAGE_GDS=$(SLICE_VIEWS)/qsa_slice.gds IMAGE_LAYERS="40 50 60" IMAGE_FILE=runs/qsa_slice_route.png \
	  IMAGE_WIDTH=420 IMAGE_HEIGHT=500 $(PYTHON_EXE) flow/common/gds_image.py

floorplan-check: place-slice
	CHECK_SYNTH_ODB=$(SLICE_RESULTS)/1_synth.odb \
	CHECK_PLACED_ODB=$(SLICE_RESULTS)/3_place.odb \
	CHECK_MIN_LAYER="$(call slice_setting,MIN_ROUTING_LAYER)" \
	CHECK_MAX_LAYER="$(call slice_setting,MAX_ROUTING_LAYER)" \
	CHECK_HALO="$(call slice_setting,MACRO_ROWS_HALO_X) $(call slice_setting,MACRO_ROWS_HALO_Y)" \
	  $(OPENROAD) -no_init -no_splash -exit tests/floorplan_check/floorplan_check.tcl

early-slice: place-slice
	$(SIGNOFF) run signoff/qsa_slice.toml --early $(SLICE_RESULTS)/3_place.odb

# Slice views
# Each Liberty view is written in a session with its corner alone, since with both loaded
# the fast view takes the slow clock-to-output. Sign-off also wants the typical view. VIEW_SOURCE=3_place or 4_cts gives early views
# from the placed slice or its clock tree, for the top's first runs, with LEF and Liberty alone.
# One SPEF serves every corner, because the kit has a single set of extraction rules.
VIEW_SOURCE ?= 6_final
VIEW_MODES = func shift bist
.PHONY: views views-slice

views: views-slice views-top

views-slice: $(if $(filter 3_place,$(VIEW_SOURCE)),place-slice,$(if $(filter 4_cts,$(VIEW_SOURCE)),cts-slice,final-slice))
	$(SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS)
	$(SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS)
	$(SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEWS)
	if [ $(VIEW_SOURCE) = 6_final ]; then \
	  cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/qsa_slice.gds && \
	  cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/qsa_slice.v && \
	  cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS)/qsa_slice.spef && \
	  rm -f $(SLICE_VIEWS)/qsa_slice.sdc || exit 1; \
	  for mode in $(VIEW_MODES); do \
	    $(SLICE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	      CORNERS=slow VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/qsa_slice.sdc VIEW_DIR=$(SLICE_VIEWS) || exit 1; \
	  done; \
	fi
	$(MAKE) --no-print-directory views-check-slice

# Top flow
-include flow/qsa_top/top.mk
TOP_RESULTS = $(CURDIR)/$(QSA_TOP_BASE)
.PHONY: early-top

early-top: synth-top
	$(SIGNOFF) run signoff/qsa_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# Models and own checks
-include model/model.mk
-include tb/bench.mk
-include tests/reset_x/reset_x.mk
-include tests/power/power.mk
-include tests/flat_timing/flat_timing.mk
-include tests/scan_shift/scan_shift.mk
-include tests/bist_final/bist_final.mk
-include tests/design_checks/design_checks.mk
-include tests/reports/reports.mk
-include tests/reports/hold_buffers.mk
-include tests/views/views.mk
-include tests/directed/directed.mk
-include tests/scan_enable/scan_enable.mk
-include tests/csr_reset/csr_reset.mk
-include tests/signoff_script/signoff_script.mk

# Continuous integration
# Sources and benches of both levels, the slice through placement with its floorplan and
# scan targets, and each level's constraints before routing. The top reads early views of
# the placed slice.
.PHONY: ci

ci:
	bash tests/ci.sh

# Sign-off
# Every level to GDS and its views, the sign-off command on each level and the project's own checks; the last
# line counts the steps in tests/signoff.sh's list that passed and failed (make signoff-script-test tests it).
.PHONY: signoff

signoff:
	bash tests/signoff.sh
