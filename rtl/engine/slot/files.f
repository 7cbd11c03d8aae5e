rtl/engine/slot/capraia_slot_processor.sv
rtl/engine/slot/capraia_capture.sv
rtl/engine/slot/capraia_band.sv
