`verilator_config

// Unused primitive outputs (IDDRX1F Q1 on the USB inputs, DELAYF CFLAG, PLL
// outputs) are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/proto/*"

// Registers without a reset take their value from the configuration
lint_off -rule PROCASSINIT -file "*rtl/proto/*"

// The address bits above 11 and the TRACE_DUMP arguments are read and dropped
lint_off -rule UNUSEDSIGNAL -file "*rtl/proto/capraia_host_bridge.sv" -match "*arguments*"

// The package serves the whole engine
lint_off -rule UNUSEDPARAM -file "*rtl/engine/capraia_pkg.sv"

// The engine reset is also taken into clk_usb as a ready level
lint_off -rule SYNCASYNCNET -file "*rtl/proto/capraia_top.sv" -match "*engine_reset_n*"
