# STATUS[5] idle and ID revision 0x03 on release 1.2's layout, from its spare cells
# cell SPARE PIN=NET ...   rewire INSTANCE/PIN NET   scan insert SPARE after FLOP via PIN
# A net is a start pin (INSTANCE/PIN, a register by its RTL name), tie, leaf:GATE,
# se, or a new net's name.

# Frame state at the count unit: phase IDLE, or PASS of a count pass that has taken no record
cell spare_c50_xor2 A=u_count.phase[0]/QN B=u_count.phase[1]/QN Y=status_idle_phase
cell spare_c50_nand2 A=u_count.expect_scatter/QN B=u_atom_in.pass_started/QN Y=status_idle_taken
cell spare_c50_nor2 A=status_idle_taken B=u_atom_in.pass_active/QN Y=status_idle_waiting
cell spare_c50_ao22 A1=status_idle_phase A2=u_count.phase[1]/QN B1=status_idle_phase B2=status_idle_waiting Y=status_idle_count

# Upper phase bits clear and the stream engine inactive
cell spare_c51_nand2 A=u_count.phase[3]/QN B=u_count.phase[2]/QN Y=status_idle_upper
cell spare_c51_ao22 A1=status_idle_count A2=u_stream.frame_active/QN B1=tie B2=tie Y=status_idle_stream
cell spare_c51_inv A=status_idle_stream Y=status_idle_stream_n
cell spare_c51_nor2 A=status_idle_upper B=status_idle_stream_n Y=status_idle_frame

# Snapshot flop on the snapshot gate, with its scan mux
cell spare_c53_nand2 A=status_idle_frame B=u_ring.apply_pending/QN Y=status_idle_n
cell spare_c53_inv A=status_idle_n Y=status_idle
cell spare_c53_ao22 A1=se B1=status_scan_en_n B2=status_idle Y=status_idle_snapshot_d
cell spare_c53_dff D=status_idle_snapshot_d CLK=leaf:u_ring.u_snapshot_gate.u_icg

# Status copy on the status copy gate, cleared in the ring reset, with its scan mux
cell spare_c52_nor2 A=u_rst_ring.rst_n_sync/QN B=spare_c53_dff/QN Y=status_idle_copy
cell spare_c52_inv A=se Y=status_scan_en_n
cell spare_c52_ao22 A1=se B1=status_scan_en_n B2=status_idle_copy Y=status_idle_copy_d
cell spare_c52_dff D=status_idle_copy_d CLK=leaf:u_ring.u_status_copy_gate.u_icg

# STATUS[5] into the read data of ring_out[5]
cell spare_c38_nor2 A=u_ring._3034_/Y B=u_ring._3020_/Y Y=status_read_select
cell spare_c38_inv A=spare_c52_dff/QN Y=status_read_idle
cell spare_c38_ao22 A1=status_read_select A2=status_read_idle B1=u_ring.ring_out[5]/D B2=u_ring.ring_out[5]/D Y=status_read_5
rewire u_ring.ring_out[5]/D status_read_5

# ID bit 8, revision 0x03
cell spare_c39_inv A=u_ring._3047_/Y Y=status_read_id
cell spare_c39_ao22 A1=status_read_id A2=status_read_id B1=u_ring.ring_out[8]/D B2=u_ring.ring_out[8]/D Y=status_read_8
rewire u_ring.ring_out[8]/D status_read_8

# Scan: the snapshot flop in a clk chain, the status copy in chain 0
scan insert spare_c53_dff after u_ring.grid_cells[7] via spare_c53_ao22/A2
scan insert spare_c52_dff after u_ring.status_copy_signature via spare_c52_ao22/A2
