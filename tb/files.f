tb/mdec_model.sv
tb/mdec_tb.sv
