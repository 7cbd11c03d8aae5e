tb/models/ecp5_models.sv
tb/models/ecp5_io_models.sv
tb/models/fe_model.sv
tb/models/ft232h_model.sv
