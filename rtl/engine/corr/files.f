-f rtl/engine/fft/files.f
rtl/engine/corr/capraia_corr_mixer.sv
rtl/engine/corr/capraia_corr_code_product.sv
rtl/engine/corr/capraia_corr_power.sv
rtl/engine/corr/capraia_correlator.sv
