+incdir+rtl/engine
rtl/engine/fft/capraia_fft_pkg.sv
rtl/engine/fft/capraia_fft_delay.sv
rtl/engine/fft/capraia_fft_frame_flag.sv
rtl/engine/fft/capraia_fft_round.sv
rtl/engine/fft/capraia_fft_twiddle.sv
rtl/engine/fft/capraia_fft_radix2_stage.sv
rtl/engine/fft/capraia_fft_dif_stage.sv
rtl/engine/fft/capraia_fft_dit_stage.sv
rtl/engine/fft/capraia_fft_core.sv
rtl/engine/fft/capraia_fft_dif.sv
rtl/engine/fft/capraia_fft_dit_inv.sv
