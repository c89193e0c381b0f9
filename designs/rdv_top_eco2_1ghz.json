{
  "top": "rdv_top",
  "files": [
    "build/eco2/rtl/rdv_top.v",
    "build/eco2/rtl/rdv_reset_sync.v",
    "build/eco2/rtl/rdv_ingress.v",
    "build/eco2/rtl/rdv_distributor.v",
    "build/eco2/rtl/rdv_gather.v",
    "build/eco2/rtl/rdv_egress.v",
    "build/eco2/rtl/rdv_counters.v",
    "build/eco2/rtl/rdv_regs.v",
    "build/eco2/rtl/rdv_axi_slave.v",
    "build/eco2/rtl/rdv_slice.v",
    "build/eco2/rtl/rdv_slice_ingress.v",
    "build/eco2/rtl/rdv_slice_pipe.v",
    "build/eco2/rtl/rdv_merge.v",
    "build/eco2/rtl/rdv_write_buffer.v",
    "build/eco2/rtl/rdv_bank_arbiter.v",
    "build/eco2/rtl/rdv_slice_activity.v",
    "build/eco2/rtl/rdv_scanner.v",
    "build/eco2/rtl/rdv_slice_path.v",
    "build/eco2/rtl/rdv_sram_record.v",
    "build/eco2/rtl/rdv_sram_meta.v",
    "build/eco2/rtl/rdv_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axi",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdv_tb",
    "files": [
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
      "+test=window",
      "+test=stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rdv_ref_model.sv",
  "macros": [
    "rdv_slice",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rdv_top.func.sdc"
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
