{
  "top": "transposer_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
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
    "rtl/slice/transposer_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75,
      "target_ns": 0.75
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "transposer_slice_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/transposer_model_pkg.sv",
      "tb/common/transposer_tb_pkg.sv",
      "tb/slice/transposer_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=shapes",
      "+test=flow",
      "+test=errors",
      "+test=swap",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/transposer_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/transposer_slice/func_1333.sdc"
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
