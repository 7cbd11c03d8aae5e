rtl/engine/chan/capraia_round_saturate.sv
rtl/engine/chan/capraia_chan.sv
rtl/engine/chan/capraia_chan_select.sv
