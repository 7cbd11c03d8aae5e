`verilator_config

// Primitive outputs the prototype does not use (DELAYF CFLAG, spare PLL
// outputs, IDDRX1F Q1 on the USB inputs) are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/proto/*"

// Prototype registers without a reset start from their configuration value
lint_off -rule PROCASSINIT -file "*rtl/proto/*"

// The host bridge reads and drops the address bits above 11 and the
// TRACE_DUMP arguments, since the trace is not built in this release
lint_off -rule UNUSEDSIGNAL -file "*rtl/proto/capraia_host_bridge.sv" -match "*'arguments'*"

// The engine reset is also sampled in clk_usb as a ready level through a
// two-flop synchronizer, so it is used both ways on purpose
lint_off -rule SYNCASYNCNET -file "*rtl/proto/capraia_top.sv" -match "*engine_reset_n*"
