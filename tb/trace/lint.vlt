`verilator_config

// Testbench processes use blocking assignments and declaration values freely
lint_off -rule BLKSEQ -file "*tb/trace/tb_trace.sv"
lint_off -rule PROCASSINIT -file "*tb/trace/tb_trace.sv"
lint_off -rule INITIALDLY -file "*tb/trace/tb_trace.sv"

// Delays are computed from the clock periods
lint_off -rule ZERODLY -file "*tb/trace/tb_trace.sv"

// The testbench waits on the synchronized resets as events
lint_off -rule SYNCASYNCNET -file "*tb/trace/tb_trace.sv"

// Register words are read whole and only some of their fields are checked
lint_off -rule UNUSEDSIGNAL -file "*tb/trace/tb_trace.sv"

// The boundary scenario forces the ring pointers, which adds force copies of them
lint_off -rule SYNCASYNCNET -file "*rtl/proto/trace/capraia_trace_sdram.sv" -match "*band_pointer*"
