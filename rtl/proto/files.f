rtl/engine/capraia_pkg.sv
rtl/wrap/fpga/capraia_reset_sync.sv
rtl/wrap/fpga/capraia_sync2.sv
rtl/proto/capraia_epoch_counter.sv
rtl/proto/capraia_receiver.sv
rtl/proto/capraia_speed_bridge.sv
rtl/proto/capraia_usb_io.sv
rtl/proto/capraia_host_bridge.sv
rtl/proto/capraia_pll_engine.sv
rtl/proto/capraia_pll_sdram.sv
-f rtl/proto/trace/files.f
rtl/proto/capraia_top.sv
