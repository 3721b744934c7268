{
  "top": "ragged_transposer",
  "files": [
    "build/causal_mask/src/rtl/common/clock_gate.sv",
    "build/causal_mask/src/rtl/common/sram_256x64.sv",
    "build/causal_mask/src/rtl/common/reset_synchronizer.sv",
    "build/causal_mask/src/rtl/slice/bank_address.sv",
    "build/causal_mask/src/rtl/slice/bank_controller.sv",
    "build/causal_mask/src/rtl/slice/descriptor_queue.sv",
    "build/causal_mask/src/rtl/slice/egress_port.sv",
    "build/causal_mask/src/rtl/slice/half_control.sv",
    "build/causal_mask/src/rtl/slice/ingress_aligner.sv",
    "build/causal_mask/src/rtl/slice/ingress_buffer.sv",
    "build/causal_mask/src/rtl/slice/mask_fill.sv",
    "build/causal_mask/src/rtl/slice/read_rotator.sv",
    "build/causal_mask/src/rtl/slice/register_transpose.sv",
    "build/causal_mask/src/rtl/slice/row_table.sv",
    "build/causal_mask/src/rtl/slice/sideband_check.sv",
    "build/causal_mask/src/rtl/slice/slice_banks.sv",
    "build/causal_mask/src/rtl/slice/write_rotator.sv",
    "build/causal_mask/src/rtl/slice/transposer_slice.sv",
    "build/causal_mask/src/rtl/top/descriptor_column.sv",
    "build/causal_mask/src/rtl/top/mask_generator.sv",
    "build/causal_mask/src/rtl/top/register_port.sv",
    "build/causal_mask/src/rtl/top/segment_fetcher.sv",
    "build/causal_mask/src/rtl/top/segment_table.sv",
    "build/causal_mask/src/rtl/top/status_registers.sv",
    "build/causal_mask/src/rtl/top/table_gap_check.sv",
    "build/causal_mask/src/rtl/top/tile_mapper.sv",
    "build/causal_mask/src/rtl/top/ragged_transposer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ragged_transposer_tb",
    "files": [
      "build/causal_mask/src/tb/models/fakeram_256x64.sv",
      "build/causal_mask/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/causal_mask/src/model/transposer_model_pkg.sv",
      "build/causal_mask/src/tb/common/transposer_tb_pkg.sv",
      "build/causal_mask/src/tb/top/ragged_transposer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=shapes",
      "+test=flow",
      "+test=registers",
      "+test=limits",
      "+test=errors",
      "+test=random",
      "+test=causal_pairs",
      "+test=causal_random",
      "+test=causal_refused",
      "+test=causal_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/causal_mask/src/model/transposer_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "transposer_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/ragged_transposer/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
