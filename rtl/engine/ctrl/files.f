rtl/engine/ctrl/capraia_band_control.sv
rtl/engine/ctrl/capraia_scheduler.sv
rtl/engine/ctrl/capraia_registers.sv
