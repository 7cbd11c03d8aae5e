`verilator_config

// Primitive outputs the prototype does not use (DELAYF CFLAG, spare PLL
// outputs, IDDRX1F Q1 on the USB inputs) are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/proto/*"

// Prototype registers without a reset start from their configuration value
lint_off -rule PROCASSINIT -file "*rtl/proto/*"

// The host bridge drops the address bits above 11 and the TRACE_DUMP start
// bits above 23, since dump addresses are taken modulo the memory size
lint_off -rule UNUSEDSIGNAL -file "*rtl/proto/capraia_host_bridge.sv" -match "*'arguments'*"

// The trace registers use 24 bits of the 32-bit register port
lint_off -rule UNUSEDSIGNAL -file "*rtl/proto/trace/capraia_trace.sv" -match "*register_write_data*"

// The engine reset is also sampled in clk_usb as a ready level through a
// two-flop synchronizer, so it is used both ways on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/proto/capraia_top.sv" -match "*engine_reset_n*"
