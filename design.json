{
  "top": "fritzlar_rdx",
  "files": [
    "rtl/rdx_pkg.sv",
    "rtl/rdx_hash_pkg.sv",
    "rtl/rdx_clock_gate.sv",
    "rtl/rdx_fifo_ram.sv",
    "rtl/rdx_bank_ram.sv",
    "rtl/rdx_ingress_fifo.sv",
    "rtl/rdx_write_window.sv",
    "rtl/rdx_priority_encoder.sv",
    "rtl/rdx_partition_state.sv",
    "rtl/rdx_read_scheduler.sv",
    "rtl/rdx_egress_register.sv",
    "rtl/rdx_group.sv",
    "rtl/rdx_splitter_west_port.sv",
    "rtl/rdx_splitter_config.sv",
    "rtl/rdx_splitter_hash_lane.sv",
    "rtl/rdx_splitter_hash_stage.sv",
    "rtl/rdx_splitter_west_buffer.sv",
    "rtl/rdx_splitter_distribution.sv",
    "rtl/rdx_splitter_dispatch.sv",
    "rtl/rdx_splitter_word_queue.sv",
    "rtl/rdx_splitter_link_port.sv",
    "rtl/rdx_splitter.sv",
    "rtl/rdx_reset_sync.sv",
    "rtl/rdx_merge_valid_copy.sv",
    "rtl/rdx_merge_queue.sv",
    "rtl/rdx_merge_arbiter.sv",
    "rtl/rdx_merge.sv",
    "rtl/fritzlar_rdx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fritzlar_rdx_tb",
    "files": [
      "tb/fritzlar_rdx_tb_pkg.sv",
      "tb/fritzlar_rdx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=uniform",
      "+test=skewed",
      "+test=fine_full",
      "+test=fifo_full",
      "+test=config",
      "+test=flush",
      "+test=status",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=credit_race",
      "+test=ordered,stride_order,spread_order,primed_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "rdx_group",
    "rdx_splitter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/levels/fritzlar_rdx.mk",
    "sdc": [
      "constraints/fritzlar_rdx.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
