models/fakeram_256x64.v
models/fakeregfile_128x64.v
tests/scan_shift/posadas_clb_scan_shift_tb.sv
