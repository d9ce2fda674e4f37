tb/models/AO22x1_ASAP7_75t_R.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tests/credit_latency/edi_credit_latency_tb.sv
