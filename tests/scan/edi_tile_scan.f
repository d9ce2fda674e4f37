tests/scan/scan_chain_check.sv
tests/scan/edi_tile_scan_tb.sv
