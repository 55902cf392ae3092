{
  "top": "wcu",
  "files": [
    "rtl/wcu_clock_gate.sv",
    "rtl/wcu_sync.sv",
    "rtl/wcu_reset_sync.sv",
    "rtl/wcu_sram_bank.sv",
    "rtl/wcu_sram_ring.sv",
    "rtl/wcu_hash.sv",
    "rtl/wcu_port_buffer.sv",
    "rtl/wcu_arbiter.sv",
    "rtl/wcu_bank.sv",
    "rtl/wcu_response_crossbar.sv",
    "rtl/wcu_bucket_correct.sv",
    "rtl/wcu_bucket_compare.sv",
    "rtl/wcu_commit.sv",
    "rtl/wcu_ring.sv",
    "rtl/wcu_retire.sv",
    "rtl/wcu_power_loss.sv",
    "rtl/wcu_status.sv",
    "rtl/wcu_registers.sv",
    "rtl/wcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wcu_tb",
    "files": [
      "model/wcu_ref.sv",
      "tb/wcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=ecc",
      "+test=ring_error_head",
      "+test=ring_full",
      "+test=power_fail",
      "+test=power_fail_ring_error",
      "+test=resets",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wcu_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
