`verilator_config

// Only the shadow netlist is dumped, so the bench and its RTL need no trace code.
tracing_off -scope "power_shadow.bench*"
