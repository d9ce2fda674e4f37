tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tests/reset/edi_top_reset_tb.sv
