// Engine build defines

`ifndef CAPRAIA_DEFINES_SVH
`define CAPRAIA_DEFINES_SVH

// Generated tables are read relative to the run directory unless the
// build passes an absolute path.
`ifndef CAPRAIA_GEN_DIR
`define CAPRAIA_GEN_DIR "rtl/gen"
`endif

`endif
