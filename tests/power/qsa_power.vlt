`verilator_config
// Trace slice 0 alone, which is all that the early run reads. The scope given to $dumpvars is
// ignored, so the trace is limited here.
tracing_off -scope "qsa_tb.*"
tracing_on -scope "qsa_tb.dut.u_slice_0.*"
