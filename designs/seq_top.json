{
  "top": "seq_top",
  "files": [
    "rtl/common/seq_pkg.sv",
    "rtl/common/seq_byte_rotator.sv",
    "rtl/common/seq_clock_gate.sv",
    "rtl/common/seq_pulse_sync.sv",
    "rtl/common/seq_regfile_64x64.sv",
    "rtl/common/seq_sram_256x128.sv",
    "rtl/common/seq_sram_256x256.sv",
    "rtl/common/seq_sram_256x64.sv",
    "rtl/common/seq_sync.sv",
    "rtl/slice/seq_egress.sv",
    "rtl/slice/seq_host_rx_arb.sv",
    "rtl/slice/seq_msg_index.sv",
    "rtl/slice/seq_read_align.sv",
    "rtl/slice/seq_replay.sv",
    "rtl/slice/seq_replay_tmpl_arb.sv",
    "rtl/slice/seq_request_queue.sv",
    "rtl/slice/seq_ring_node.sv",
    "rtl/slice/seq_ring_store.sv",
    "rtl/slice/seq_ring_writer.sv",
    "rtl/slice/seq_session_ctr.sv",
    "rtl/slice/seq_slice.sv",
    "rtl/slice/seq_stamper.sv",
    "rtl/slice/seq_tag_scan.sv",
    "rtl/slice/seq_verifier.sv",
    "rtl/top/seq_host_merge.sv",
    "rtl/top/seq_host_split.sv",
    "rtl/top/seq_reset_ctrl.sv",
    "rtl/top/seq_ring_root.sv",
    "rtl/top/seq_template_store.sv",
    "rtl/top/seq_time_format.sv",
    "rtl/top/seq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seq_tb",
    "files": [
      "tb/seq_tb_pkg.sv",
      "tb/seq_tb_host_tx.sv",
      "tb/seq_tb_host_rx.sv",
      "tb/seq_tb_tcp_port.sv",
      "tb/seq_tb_ring.sv",
      "tb/seq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stamping +seed=2",
      "+test=replay +seed=3",
      "+test=review +seed=4",
      "+test=second_review +seed=5",
      "+test=resets +seed=6",
      "+test=stamping +seed=7 +then=msg_type",
      "+test=replay +seed=8 +then=wrap",
      "+test=resets +seed=9 +then=snapshots",
      "+test=protocol +seed=10",
      "+test=window +seed=11",
      "+test=protocol +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/seq_model.py",
  "macros": [
    "seq_slice",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sdc/seq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
