rtl/common/seq_pkg.sv
rtl/common/seq_byte_rotator.sv
rtl/common/seq_clock_gate.sv
rtl/common/seq_pulse_sync.sv
rtl/common/seq_regfile_64x64.sv
rtl/common/seq_sram_256x128.sv
rtl/common/seq_sram_256x256.sv
rtl/common/seq_sram_256x64.sv
rtl/common/seq_sync.sv
rtl/macros/fakeram7_256x256.v
rtl/macros/fakeram_256x128.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_64x64.v
rtl/slice/seq_egress.sv
rtl/slice/seq_host_rx_arb.sv
rtl/slice/seq_msg_index.sv
rtl/slice/seq_read_align.sv
rtl/slice/seq_replay.sv
rtl/slice/seq_replay_tmpl_arb.sv
rtl/slice/seq_request_queue.sv
rtl/slice/seq_ring_node.sv
rtl/slice/seq_ring_store.sv
rtl/slice/seq_ring_writer.sv
rtl/slice/seq_session_ctr.sv
rtl/slice/seq_slice.sv
rtl/slice/seq_stamper.sv
rtl/slice/seq_tag_scan.sv
rtl/slice/seq_verifier.sv
rtl/top/seq_host_merge.sv
rtl/top/seq_host_split.sv
rtl/top/seq_reset_ctrl.sv
rtl/top/seq_ring_root.sv
rtl/top/seq_template_store.sv
rtl/top/seq_time_format.sv
rtl/top/seq_top.sv
tb/seq_tb_pkg.sv
tb/seq_tb_host_tx.sv
tb/seq_tb_host_rx.sv
tb/seq_tb_tcp_port.sv
tb/seq_tb_ring.sv
tb/seq_tb.sv
