`verilator_config

// The register port is 32 bits wide and the trace registers use 24 of them
lint_off -rule UNUSEDSIGNAL -file "*rtl/proto/trace/capraia_trace.sv" -match "*register_write_data*"

// Dump start addresses are taken modulo the memory size
lint_off -rule UNUSEDSIGNAL -file "*rtl/proto/trace/capraia_trace_sdram.sv" -match "*dump_start*"
