{
  "top": "sqf",
  "files": [
    "rtl/sqf_pkg.sv",
    "rtl/sqf_sync2.sv",
    "rtl/sqf_clock_buffer.sv",
    "rtl/sqf_clock_mux.sv",
    "rtl/sqf_clock_gate.sv",
    "rtl/sqf_sram_256x64.sv",
    "rtl/sqf_sram_64x256.sv",
    "rtl/sqf_clocks.sv",
    "rtl/sqf_doorbell_fifo.sv",
    "rtl/sqf_config.sv",
    "rtl/sqf_ring_walker.sv",
    "rtl/sqf_intake.sv",
    "rtl/sqf_reservation.sv",
    "rtl/sqf_range_locks.sv",
    "rtl/sqf_fused_holder.sv",
    "rtl/sqf_context_table.sv",
    "rtl/sqf_staging.sv",
    "rtl/sqf_purge.sv",
    "rtl/sqf_dispatch.sv",
    "rtl/sqf_completion.sv",
    "rtl/sqf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_db",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_db_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqf_tb",
    "files": [
      "model/sqf_model.sv",
      "tb/sqf_tb_pkg.sv",
      "tb/sqf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=purge",
      "+test=fused",
      "+test=reservation",
      "+test=abort",
      "+test=reset_pulse",
      "+test=doorbell",
      "+test=axi",
      "+test=holder",
      "+test=fence",
      "+test=random +seed=7",
      "+test=progress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sqf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_sqe_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
