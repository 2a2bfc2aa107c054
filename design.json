{
  "top": "jcpr",
  "files": [
    "rtl/jcpr_pkg.sv",
    "rtl/jcpr_part.sv",
    "rtl/jcpr_search_lane.sv",
    "rtl/jcpr_metric_align.sv",
    "rtl/jcpr_symbol_delay.sv",
    "rtl/jcpr_valid_delay.sv",
    "rtl/jcpr_estimate_delay.sv",
    "rtl/jcpr_refine.sv",
    "rtl/jcpr_clock_gate.sv",
    "rtl/jcpr_ram_32x46.sv",
    "rtl/jcpr_ram_128x64.sv",
    "rtl/jcpr.sv",
    "rtl/jcpr_core_reset.sv",
    "rtl/jcpr_reset_sync.sv",
    "rtl/jcpr_sync.sv",
    "rtl/jcpr_joint_sum.sv",
    "rtl/jcpr_window.sv",
    "rtl/jcpr_min_search.sv",
    "rtl/jcpr_unwrap.sv",
    "rtl/jcpr_estimate_out.sv",
    "rtl/jcpr_regfile.sv",
    "rtl/jcpr_apb_slave.sv",
    "rtl/jcpr_ram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jcpr_tb",
    "files": [
      "tb/jcpr_model_part.sv",
      "tb/jcpr_model.sv",
      "tb/jcpr_random.sv",
      "tb/jcpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/laser_burst_seed13.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=slips +seed=3",
      "+test=half +then=feedback +seed=4",
      "+test=registers +then=delay +seed=5",
      "+test=core_reset +then=settle +seed=6",
      "+test=apb_reset +then=traffic_resets +seed=7",
      "+test=stress +seed=9",
      "+test=steps +seed=10",
      "+test=half_ramp +seed=12",
      "+test=laser +seed=13",
      "+test=ramp +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/jcpr_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "jcpr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/jcpr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Joint Carrier-Phase Estimation for Digital Subcarrier Multiplexing Systems With Symbol-Rate Optimization",
      "Maximizing the Performance of Digital Multi-Carrier Systems with Transmission-Aware Joint Carrier Phase Recovery",
      "Laser Phase Noise Effects and Joint Carrier Phase Recovery in Coherent Optical Transmissions With Digital Subcarrier Multiplexing"
    ]
  }
}
