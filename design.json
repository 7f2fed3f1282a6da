{
  "top": "lce",
  "files": [
    "rtl/lce_sync.v",
    "rtl/lce_reset_sync.v",
    "rtl/lce_clock_gate.v",
    "rtl/lce_sram_128x64.v",
    "rtl/lce_sram_256x64.v",
    "rtl/lce_sram_256x128.v",
    "rtl/lce_sram_64x256.v",
    "rtl/lce_crc_beat.v",
    "rtl/lce_crc_combine.v",
    "rtl/lce_commit_scan.v",
    "rtl/lce_egress.v",
    "rtl/lce_regs.v",
    "rtl/lce_reg_bridge.v",
    "rtl/lce_desc_fifo.v",
    "rtl/lce_ingress.v",
    "rtl/lce_staging.v",
    "rtl/lce_reserve.v",
    "rtl/lce_replica_writer.v",
    "rtl/lce_commit.v",
    "rtl/lce_wr_arb.v",
    "rtl/lce_cpl_decode.v",
    "rtl/lce_host_cpl.v",
    "rtl/lce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_ref.sv",
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=crc",
      "+test=limits",
      "+test=core_reset",
      "+test=framing",
      "+test=logs",
      "+test=mgmt_reset",
      "+test=resets +seed=3",
      "+test=latency",
      "+test=regs +then=config_mask,config_base,config_unset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/lce_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
