{
  "top": "lpm_pipe",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_hash.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram.sv",
    "rtl/lpm_march.sv",
    "rtl/lpm_pipe.sv",
    "rtl/lpm_pipe_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "setebos_lpm_tb",
    "files": [
      "rtl/lpm_ahb_slave.sv",
      "rtl/lpm_bist_ctrl.sv",
      "rtl/lpm_broadcast.sv",
      "rtl/lpm_cmd_fifo.sv",
      "rtl/lpm_core_link.sv",
      "rtl/lpm_engine.sv",
      "rtl/lpm_engine_gather.sv",
      "rtl/lpm_engine_ranges.sv",
      "rtl/lpm_reset_ctrl.sv",
      "rtl/lpm_reset_sync.sv",
      "rtl/lpm_seed_lane.sv",
      "rtl/lpm_store.sv",
      "rtl/lpm_sync.sv",
      "rtl/lpm_tap.sv",
      "rtl/setebos_lpm.sv",
      "tb/setebos_lpm_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=capacity",
      "+test=resets +seed=1",
      "+test=tap_ahb",
      "+test=bist",
      "+test=seed_cases",
      "+test=groups",
      "+test=shared",
      "+test=march_faults +sram_fault=3:sa0:0:5+9:sa1:255:100+8:cf:200:7:4+10:cf:9:40:250+13:sa0:17:30+15:cf:104:12:6+23:sa0:64:8+25:cf:176:77:4+34:sa0:3:120+28:cf:250:33:6+1:sa0:2047:3+2:cf:1500:20:4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_pipe/config.mk",
    "sdc": [
      "constraints/lpm_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
