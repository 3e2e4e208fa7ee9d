# STATUS[5] idle and ID revision 0x03 on release 1.3's layout, from its spare cells
# cell SPARE PIN=NET ...   rewire INSTANCE/PIN NET   scan insert SPARE after FLOP via PIN
# A net is a start pin (INSTANCE/PIN, a register by its RTL name), tie, leaf:GATE,
# se, or a new net's name.

# Frame state at the count unit: phase IDLE, or PASS of a count pass that has taken no record
cell spare_c44_xor2 A=u_count.phase[0]/QN B=u_count.phase[1]/QN Y=status_idle_phase
cell spare_c44_nand2 A=u_count.expect_scatter/QN B=u_atom_in.pass_started/QN Y=status_idle_taken
cell spare_c44_nor2 A=status_idle_taken B=u_atom_in.pass_active/QN Y=status_idle_waiting
cell spare_c44_ao22 A1=status_idle_phase A2=u_count.phase[1]/QN B1=status_idle_phase B2=status_idle_waiting Y=status_idle_count

# Upper phase bits clear and the stream engine inactive
cell spare_c49_nand2 A=u_count.phase[3]/QN B=u_count.phase[2]/QN Y=status_idle_upper
cell spare_c49_ao22 A1=status_idle_count A2=u_stream.frame_active/QN B1=tie B2=tie Y=status_idle_stream
cell spare_c49_inv A=status_idle_stream Y=status_idle_stream_n
cell spare_c49_nor2 A=status_idle_upper B=status_idle_stream_n Y=status_idle_frame

# Snapshot flop on the snapshot gate; it keeps its place in chain 13
cell spare_c50_nand2 A=status_idle_frame B=u_ring.apply_pending/QN Y=status_idle_n
cell spare_c50_inv A=status_idle_n Y=status_idle
cell spare_c50_dff D=status_idle CLK=leaf:u_ring.u_snapshot_gate.u_icg

# Status copy on the status copy gate, cleared in the ring reset
cell spare_c51_nor2 A=u_rst_ring.rst_n_sync/QN B=spare_c50_dff/QN Y=status_idle_copy
cell spare_c51_dff D=status_idle_copy CLK=leaf:u_ring.u_status_copy_gate.u_icg

# STATUS[5] into the read data of ring_out[5]
cell spare_c52_nor2 A=u_ring._3067_/Y B=u_ring._3071_/Y Y=status_read_select
cell spare_c52_inv A=spare_c51_dff/QN Y=status_read_idle
cell spare_c52_ao22 A1=status_read_select A2=status_read_idle B1=u_ring.ring_out[5]/D B2=u_ring.ring_out[5]/D Y=status_read_5
rewire u_ring.ring_out[5]/D status_read_5

# ID bit 8, revision 0x03
cell spare_c51_inv A=u_ring._3144_/Y Y=status_read_id
cell spare_c51_ao22 A1=status_read_id A2=status_read_id B1=u_ring.ring_out[8]/D B2=u_ring.ring_out[8]/D Y=status_read_8
rewire u_ring.ring_out[8]/D status_read_8

# Scan: the status copy leaves chain 11, which closes around it, for chain 0
scan remove spare_c51_dff
scan insert spare_c51_dff after u_ring.apply_transfer[0] via spare_c51_dff/SI
