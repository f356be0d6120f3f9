tests/models/ICGx1_ASAP7_75t_R.v
model/greipaldin_eq_model.sv
tb/greipaldin_eq_stimulus.sv
tb/axi_stream_checker.sv
tb/register_port_checker.sv
tb/greipaldin_eq_tb.sv
