tb/models/ICGx1_ASAP7_75t_R.sv
tests/reset/edi_tile_reset_tb.sv
