# qsa_top on ASAP7

QSA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
QSA_TOP_DIR := $(QSA_ROOT)/flow/qsa_top

export DESIGN_NAME = qsa_top
export DESIGN_NICKNAME = qsa_top
export PLATFORM = asap7

# Slice views
# The top reads the slice as a hardened block; each Liberty view comes from its own single-corner session.
SLICE_VIEWS ?= $(QSA_ROOT)/build/qsa_slice/views
export SLICE_LEF ?= $(SLICE_VIEWS)/qsa_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/qsa_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/qsa_slice_fast.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
# The slice layout goes into the top's GDS; its SRAM cells stay empty there, as in the slice's own GDS.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/qsa_slice.gds

# Synthesis
# The slice RTL and the SRAM wrapper stay out, so that qsa_slice is taken from its Liberty view as a black box.
export VERILOG_FILES ?= $(QSA_ROOT)/rtl/qsa_pkg.sv \
  $(QSA_ROOT)/rtl/lib/qsa_sync.sv \
  $(QSA_ROOT)/rtl/lib/qsa_clock_gate.sv \
  $(wildcard $(QSA_ROOT)/rtl/top/*.sv) \
  $(QSA_ROOT)/rtl/qsa_top.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(QSA_ROOT)/flow/common/synth.tcl
# Memories are mapped to flops at their RTL shape (flow/common/synth.tcl, Memories)
export QSA_MEM_MAP_EARLY = 1
export SDC_FILE = $(QSA_ROOT)/constraints/qsa_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# Floorplan
# The L outline is frozen at 602 x 302 um with the decode block's notch over x > 301, y > 151 (136,353 um2),
# and the core keeps a 1.08 um margin. The die is rectilinear, and OpenROAD reserves every layer outside it,
# so the notch needs no blockage of its own.
export DIE_AREA = 0 0 602 0 602 151 301 151 301 302 0 302
export CORE_AREA = 1.08 1.08 600.92 1.08 600.92 149.92 299.92 149.92 299.92 300.92 1.08 300.92
export POST_FLOORPLAN_TCL = $(QSA_TOP_DIR)/floorplan.tcl
export PDN_TCL = $(QSA_TOP_DIR)/pdn.tcl
# The grid's M5-M6 via pads are redrawn along each layer (flow/qsa_top/pdn_pads.tcl); run top-9 was built before this.
export POST_PDN_TCL = $(QSA_TOP_DIR)/pdn_pads.tcl

# Placement
# The top's own cells take about 9,200 um2 of the 56,000 um2 that the slices leave. At a target of 0.55 the
# placer packed them into the inner corner (tiles of 10 um up to 71% full in run top-9) and left the hub south
# of the corridor empty, and the detailed route's M2 to M4 shorts lay there. A lower target spreads them into
# that area, and a site of padding on each side keeps pins apart on M1 and M2.
export PLACE_DENSITY = 0.38
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(QSA_TOP_DIR)/place.tcl
# The top is wire-bound at low density, so the routability passes only cost time.
export GPL_ROUTABILITY_DRIVEN = 0

# Repair margins
# repair_design at placement and at global route works on estimated wires. Run top-9's routed top still had
# 46 pins over the slew limit and one over its capacitance limit, so repair keeps a fifth of each limit back.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route by layer resistance
# Without it the router kept long single-load nets of the south row on M2 and M3, going round the slices
# (run top-16: u_slice_7's scan output to test_scan_out[14] took 82 ps and 74 ps of wire on two 150 um
# hops and missed setup by 61 ps after repair, against +66 ps on the same route of top-14). With the
# router weighing each layer's resistance for critical nets, the same placement and tree start global-route
# repair at -5.7 ps instead of -111 ps.
export ENABLE_RESISTANCE_AWARE = 1

# Clock tree
export LAYER_PARASITICS_FILE = $(QSA_ROOT)/flow/common/wire_rc.tcl
export PRE_CTS_TCL = $(QSA_TOP_DIR)/clock_trunk.tcl
# Gates move beside their tap when their enable has this much setup slack (ps) at placement, with ideal
# clocks, and an empty value moves none. Run top-15c moved 286 gates at 250 ps. Its enables then missed setup
# by up to 34.6 ps after the tree, and power rose at full and quarter load while idle stayed level.
export QSA_GATE_MOVE_SLACK ?=
# Ingress port registers are clocked this much (ps, SS) ahead of the other gated flops of their tap. The
# registers on a port path must lie within 5% of the period (59 ps) of the mean arrival, and top-14's
# ingress registers spread over about 30 ps, which leaves room for 20.
export QSA_INGRESS_CLOCK_LEAD ?= 20
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(QSA_TOP_DIR)/post_cts.tcl
export QSA_SDC = $(SDC_FILE)
# Run top-12 met setup by 0.6 ps and hold by 10.0 ps at global route, and the routed top missed setup by
# 28.0 ps at SS and hold by 2.3 ps at FF, so repair after the tree and at global route keeps 30 ps of setup
# and 20 ps of hold back.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# Final report
# The last setup misses are repaired in place by Vt swaps on the routed layout (final_eco.tcl), with 10 ps
# kept back.
export PRE_FINAL_REPORT_TCL = $(QSA_TOP_DIR)/final_rc.tcl
export QSA_FINAL_ECO ?= 1
export QSA_ECO_SETUP_MARGIN ?= 10

# Detailed routing
# No pass cap: run top-9 was stopped after its fifth pass with 954 violations while still converging. A DRC
# report after every pass places the violations while the router works.
export DETAILED_ROUTE_END_ITERATION ?= 64
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1
