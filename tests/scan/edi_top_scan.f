tests/scan/scan_chain_check.sv
tests/scan/edi_tile_box.sv
tests/scan/edi_top_scan_tb.sv
