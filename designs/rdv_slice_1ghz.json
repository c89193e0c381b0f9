{
  "top": "rdv_slice",
  "files": [
    "rtl/rdv_slice.v",
    "rtl/rdv_slice_ingress.v",
    "rtl/rdv_slice_pipe.v",
    "rtl/rdv_merge.v",
    "rtl/rdv_write_buffer.v",
    "rtl/rdv_bank_arbiter.v",
    "rtl/rdv_slice_activity.v",
    "rtl/rdv_scanner.v",
    "rtl/rdv_slice_path.v",
    "rtl/rdv_sram_record.v",
    "rtl/rdv_sram_meta.v",
    "rtl/rdv_clock_gate.v"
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
    "sync": true
  },
  "bench": {
    "top": "rdv_tb",
    "files": [
      "rtl/rdv_top.v",
      "rtl/rdv_reset_sync.v",
      "rtl/rdv_ingress.v",
      "rtl/rdv_distributor.v",
      "rtl/rdv_gather.v",
      "rtl/rdv_egress.v",
      "rtl/rdv_counters.v",
      "rtl/rdv_regs.v",
      "rtl/rdv_axi_slave.v",
      "tb/rdv_ref_model.sv",
      "tb/rdv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=reset",
      "+test=registers",
      "+test=records",
      "+test=retry",
      "+test=backpressure",
      "+test=forward",
      "+test=race",
      "+test=mixed",
      "+test=window"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdv_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rdv_slice.func.sdc"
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
