rtl/wrap/fpga/capraia_reset_sync.sv
rtl/wrap/fpga/capraia_sync2.sv
rtl/proto/trace/capraia_trace_fifo.sv
rtl/proto/trace/capraia_trace_packer.sv
rtl/proto/trace/capraia_trace_sdram.sv
rtl/proto/trace/capraia_trace_dump.sv
rtl/proto/trace/capraia_trace.sv
