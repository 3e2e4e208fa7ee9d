tests/reset_x/icg_cell.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
rtl/posadas_atom_in.sv
rtl/posadas_bank_ram.sv
rtl/posadas_clb.sv
rtl/posadas_clock_gate.sv
rtl/posadas_count.sv
rtl/posadas_count_ram.sv
rtl/posadas_fr.sv
rtl/posadas_hash.sv
rtl/posadas_match.sv
rtl/posadas_pair_out.sv
rtl/posadas_range.sv
rtl/posadas_reset_sync.sv
rtl/posadas_ring.sv
rtl/posadas_scatter.sv
rtl/posadas_srf.sv
rtl/posadas_stream.sv
rtl/posadas_sync.sv
tests/reset_x/posadas_clb_reset_x_tb.sv
