`verilator_config
// Trace the top netlist and all eight slices. The enable monitors are bench code, so they stay out.
tracing_off -scope "qsa_tb*"
tracing_on -scope "qsa_tb.dut*"
tracing_off -scope "*.u_bank_enable_monitor*"
// The dump module's real-valued window bounds stay out too. read_vcd takes a real's identifier
// that begins with '#' for a time stamp and stops with "stoll".
tracing_off -scope "qsa_power_dump*"
