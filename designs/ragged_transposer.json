{
  "top": "ragged_transposer",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/slice/bank_address.sv",
    "rtl/slice/bank_controller.sv",
    "rtl/slice/descriptor_queue.sv",
    "rtl/slice/egress_port.sv",
    "rtl/slice/half_control.sv",
    "rtl/slice/ingress_aligner.sv",
    "rtl/slice/ingress_buffer.sv",
    "rtl/slice/mask_fill.sv",
    "rtl/slice/read_rotator.sv",
    "rtl/slice/register_transpose.sv",
    "rtl/slice/row_table.sv",
    "rtl/slice/sideband_check.sv",
    "rtl/slice/slice_banks.sv",
    "rtl/slice/write_rotator.sv",
    "rtl/slice/transposer_slice.sv",
    "rtl/top/descriptor_column.sv",
    "rtl/top/mask_generator.sv",
    "rtl/top/register_port.sv",
    "rtl/top/segment_fetcher.sv",
    "rtl/top/segment_table.sv",
    "rtl/top/status_registers.sv",
    "rtl/top/table_gap_check.sv",
    "rtl/top/tile_mapper.sv",
    "rtl/top/ragged_transposer.sv"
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
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/transposer_model_pkg.sv",
      "tb/common/transposer_tb_pkg.sv",
      "tb/top/ragged_transposer_tb.sv"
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
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/transposer_model_pkg.sv",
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
