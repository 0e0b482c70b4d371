{
  "top": "sounding_correlator",
  "files": [
    "rtl/accumulator_bank.sv",
    "rtl/accumulator_ram.sv",
    "rtl/channel_accumulator.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator_array.sv",
    "rtl/correlator_lane.sv",
    "rtl/handshake_receiver.sv",
    "rtl/handshake_sender.sv",
    "rtl/ingest.sv",
    "rtl/leakage_engine.sv",
    "rtl/leakage_ram.sv",
    "rtl/leakage_scheduler.sv",
    "rtl/mac_unit.sv",
    "rtl/operand_buffer.sv",
    "rtl/operand_crossbar.sv",
    "rtl/reference_generator.sv",
    "rtl/reset_sync.sv",
    "rtl/results_chain.sv",
    "rtl/results_readout.sv",
    "rtl/ring_node.sv",
    "rtl/sync_bit.sv",
    "rtl/timing_relay.sv",
    "rtl/window_control.sv",
    "rtl/sounding_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sounding_correlator_tb",
    "files": [
      "tb/sounding_reference_pkg.sv",
      "tb/sounding_correlator_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=capacity",
      "+test=fullscale",
      "+test=framing",
      "+test=ecc",
      "+test=windows",
      "+test=resets",
      "+test=ring",
      "+test=chain",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sounding_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": 625.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
