+incdir+rtl/engine
rtl/engine/capraia_pkg.sv
rtl/gen/capraia_tables_pkg.sv
-f rtl/engine/chan/files.f
-f rtl/engine/slot/files.f
-f rtl/engine/snap/files.f
-f rtl/engine/corr/files.f
-f rtl/engine/ctrl/files.f
rtl/engine/capraia_engine.sv
