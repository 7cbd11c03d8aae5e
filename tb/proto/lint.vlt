`verilator_config

// Testbench processes use blocking and delayed assignments freely, start
// from declaration values and observe resets inside the design
lint_off -rule BLKSEQ -file "*tb/proto/tb_*"
lint_off -rule INITIALDLY -file "*tb/proto/tb_*"
lint_off -rule PROCASSINIT -file "*tb/proto/tb_*"
lint_off -rule SYNCASYNCNET -file "*tb/proto/tb_*"
lint_off -rule SYNCASYNCNET -file "*rtl/proto/*"
