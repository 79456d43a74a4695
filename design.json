{
  "top": "bodhran_mow",
  "files": [
    "rtl/bodhran_mow.sv",
    "rtl/mow_bin_index.sv",
    "rtl/mow_bounds.sv",
    "rtl/mow_clkrst.sv",
    "rtl/mow_clock_gate.sv",
    "rtl/mow_commit.sv",
    "rtl/mow_commit_append.sv",
    "rtl/mow_commit_carry.sv",
    "rtl/mow_commit_decide.sv",
    "rtl/mow_commit_retire.sv",
    "rtl/mow_commit_slice.sv",
    "rtl/mow_commit_writer.sv",
    "rtl/mow_compact.sv",
    "rtl/mow_compact_buffer.sv",
    "rtl/mow_compact_packer.sv",
    "rtl/mow_compact_prefix.sv",
    "rtl/mow_compact_table.sv",
    "rtl/mow_gather.sv",
    "rtl/mow_gather_fifo.sv",
    "rtl/mow_gather_request.sv",
    "rtl/mow_ingress.sv",
    "rtl/mow_ingress_mask.sv",
    "rtl/mow_ingress_slot_table.sv",
    "rtl/mow_read_stage.sv",
    "rtl/mow_regs.sv",
    "rtl/mow_reset_copy.sv",
    "rtl/mow_reset_sync.sv",
    "rtl/mow_ring_node.sv",
    "rtl/mow_skid.sv",
    "rtl/mow_sync.sv",
    "rtl/mow_tail_cache.sv",
    "rtl/mow_triangle_bank.sv",
    "rtl/mow_vertex_slot.sv",
    "rtl/mow_write_stage.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "bodhran_mow_tb",
    "files": [
      "tb/bodhran_mow_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=slots_full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=axi_error",
      "+test=frame_edge",
      "+test=reset_phase"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mow_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bodhran_mow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_meshlet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}