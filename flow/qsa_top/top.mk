# qsa_top flow targets, included by the root Makefile

TOP_CORES ?= 8
QSA_TOP_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/qsa_top/config.mk \
  WORK_HOME=$(CURDIR)/build/qsa_top \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top

synth-top:
	$(QSA_TOP_MAKE) synth

floorplan-top: synth-top
	$(QSA_TOP_MAKE) floorplan

place-top: floorplan-top
	$(QSA_TOP_MAKE) place

cts-top: place-top
	$(QSA_TOP_MAKE) cts

grt-top: cts-top
	$(QSA_TOP_MAKE) grt

# The detailed route is most of the run and goes alone, so it takes 12 threads.
TOP_ROUTE_CORES ?= 12
route-top: grt-top
	$(QSA_TOP_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) route

final-top: route-top
	$(QSA_TOP_MAKE) finish

OPENROAD ?= openroad
PYTHON_EXE ?= python3

# Results of the flow (base variant), and of the variant whose layout stands: the port-skew ECO's
QSA_TOP_BASE = build/qsa_top/results/asap7/qsa_top/base
TOP_VARIANT = skew
QSA_TOP_RESULTS = build/qsa_top/results/asap7/qsa_top/$(TOP_VARIANT)
QSA_TOP_ECO_MAKE = $(QSA_TOP_MAKE) FLOW_VARIANT=$(TOP_VARIANT)

# Port-skew ECO on the routed top (flow/qsa_top/skew_eco.tcl)
# A copy of the base variant's 6_final.odb gets pads behind each ingress gate whose earliest port register is
# clocked more than QSA_SKEW_ECO_MARGIN ps inside the port-skew bound at SS, and only the changed nets are
# routed again. The result is the eco variant's 6_1_fill.odb, from which the flow's own finish report and GDS
# steps make its 6_final.*. The eco variant takes the base variant's SDC and synthesis netlist unchanged.
QSA_SKEW_ECO_MARGIN ?= 10
QSA_SKEW_ECO_ROUTE_PASSES ?= 3
QSA_SKEW_ECO_REROUTE_NETS ?= net26515 _054192_ net25997 _000214_ net25606 net24777 net24540
.PHONY: eco-top
eco-top: final-top
	$(MAKE) --no-print-directory $(QSA_TOP_RESULTS)/6_final.gds

$(QSA_TOP_RESULTS)/6_final.gds: $(QSA_TOP_BASE)/6_final.odb $(QSA_TOP_BASE)/6_final.spef flow/qsa_top/skew_eco.tcl
	rm -rf $(QSA_TOP_RESULTS) build/qsa_top/logs/asap7/qsa_top/$(TOP_VARIANT) build/qsa_top/reports/asap7/qsa_top/$(TOP_VARIANT)
	mkdir -p $(QSA_TOP_RESULTS) build/qsa_top/logs/asap7/qsa_top/$(TOP_VARIANT) build/qsa_top/reports/asap7/qsa_top/$(TOP_VARIANT)
	cp $(QSA_TOP_BASE)/6_final.odb $(QSA_TOP_RESULTS)/5_eco_in.odb
	cp $(QSA_TOP_BASE)/6_final.sdc $(QSA_TOP_RESULTS)/5_eco_in.sdc
	$(QSA_TOP_ECO_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) CORNERS=slow QSA_ECO_SPEF=$(CURDIR)/$(QSA_TOP_BASE)/6_final.spef \
	  QSA_SKEW_ECO_MARGIN=$(QSA_SKEW_ECO_MARGIN) QSA_SKEW_ECO_ROUTE_PASSES=$(QSA_SKEW_ECO_ROUTE_PASSES) \
	  QSA_SKEW_ECO_REROUTE_NETS="$(QSA_SKEW_ECO_REROUTE_NETS)" run RUN_SCRIPT=$(CURDIR)/flow/qsa_top/skew_eco.tcl RUN_LOG_NAME_STEM=5_skew_eco
	rm $(QSA_TOP_RESULTS)/5_eco_in.odb
	cp $(QSA_TOP_BASE)/6_1_fill.sdc $(QSA_TOP_BASE)/6_final.sdc $(QSA_TOP_BASE)/1_2_yosys.v $(QSA_TOP_RESULTS)/
	$(QSA_TOP_ECO_MAKE) do-6_report do-gds

.PHONY: bumps-top check-floorplan-top image-top

# Regenerates the committed bump sources from the floorplan's power grid
bumps-top: floorplan-top
	BUMPS_ODB=$(QSA_TOP_BASE)/2_floorplan.odb BUMPS_OUT=signoff/qsa_top_bumps.toml \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/qsa_top/bumps.tcl

check-floorplan-top: place-top
	CHECK_ODB=$(QSA_TOP_BASE)/3_place.odb CHECK_CONFIG=flow/qsa_top/config.mk \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit tests/floorplan_check_top/floorplan_check.tcl

image-top: place-top
	IMAGE_ODB=$(QSA_TOP_BASE)/3_place.odb IMAGE_BOXES=build/qsa_top/3_place_boxes.txt \
	  $(OPENROAD) -no_init -no_splash -exit flow/qsa_top/image.tcl
	IMAGE_BOXES=build/qsa_top/3_place_boxes.txt IMAGE_FILE=runs/qsa_top_place.png \
	  $(PYTHON_EXE) flow/qsa_top/image.py

# Hand-off views of the routed top
# Each Liberty view comes from a session with its corner alone, as for the slice, and each mode's SDC from
# a session of its own.
TOP_VIEWS = $(CURDIR)/build/qsa_top/views
.PHONY: views-top

views-top: eco-top
	$(QSA_TOP_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_SOURCE=6_final VIEW_DIR=$(TOP_VIEWS)
	$(QSA_TOP_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_SOURCE=6_final VIEW_DIR=$(TOP_VIEWS)
	$(QSA_TOP_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/qsa_slice_typical.lib' \
	  VIEW_DIR=$(TOP_VIEWS) VIEW_SOURCE=6_final
	cp $(QSA_TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/qsa_top.gds
	cp $(QSA_TOP_RESULTS)/6_final.v $(TOP_VIEWS)/qsa_top.v
	cp $(QSA_TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/qsa_top.spef
	rm -f $(TOP_VIEWS)/qsa_top.sdc
	for mode in $(VIEW_MODES); do \
	  $(QSA_TOP_ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    CORNERS=slow VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/qsa_top_$$mode.sdc VIEW_DIR=$(TOP_VIEWS) || exit 1; \
	done
	$(MAKE) --no-print-directory views-check-top

# Picture of the routed top from its GDS, M4 to M7
.PHONY: image-top-route
image-top-route: eco-top
	IMAGE_GDS=$(QSA_TOP_RESULTS)/6_final.gds IMAGE_LAYERS="40 50 60 70" IMAGE_FILE=runs/qsa_top_route.png \
	  IMAGE_WIDTH=900 IMAGE_HEIGHT=460 $(PYTHON_EXE) flow/common/gds_image.py
