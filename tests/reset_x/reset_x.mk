# Four-state reset check of qsa_top under Icarus: no control output may be unknown once reset has acted.
# The clock gate takes the kit's cell model, read from FLOW_HOME at run time.

RESET_X_BUILD ?= build/reset_x
RESET_X_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_RTL ?= rtl/qsa_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/qsa_top.sv

.PHONY: reset-x
reset-x:
	@test -f "$(RESET_X_CELLS)" || { echo "reset-x: no cell models under FLOW_HOME ($(FLOW_HOME))"; exit 1; }
	mkdir -p $(RESET_X_BUILD)
	iverilog -g2012 -s qsa_reset_x_tb -o $(RESET_X_BUILD)/reset_x.vvp tests/reset_x/qsa_reset_x_tb.sv \
	  tests/reset_x/icg_low_vt.v $(RESET_X_RTL) tb/models/fakeram_256x64.sv $(RESET_X_CELLS)
	vvp -n $(RESET_X_BUILD)/reset_x.vvp > $(RESET_X_BUILD)/reset_x.log; status=$$?; cat $(RESET_X_BUILD)/reset_x.log; exit $$status
	@grep -qx "RESET-X PASS" $(RESET_X_BUILD)/reset_x.log
	@! grep -q "RESET-X FAIL" $(RESET_X_BUILD)/reset_x.log
