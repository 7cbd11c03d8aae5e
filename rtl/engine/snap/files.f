rtl/engine/snap/capraia_requantizer.sv
rtl/engine/snap/capraia_snapshot_unit.sv
rtl/engine/snap/capraia_snapshot_array.sv
