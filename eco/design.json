{
  "top": "harq_combiner",
  "files": [
    "build/eco/src/rtl/harq_pkg.sv",
    "build/eco/src/rtl/address_generator.sv",
    "build/eco/src/rtl/arm_queue.sv",
    "build/eco/src/rtl/axi_slave.sv",
    "build/eco/src/rtl/bank_ram.sv",
    "build/eco/src/rtl/bypass_match.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_wrapper.sv",
    "build/eco/src/rtl/drain_engine.sv",
    "build/eco/src/rtl/drain_scaler.sv",
    "build/eco/src/rtl/event_counter.sv",
    "build/eco/src/rtl/harq_combiner.sv",
    "build/eco/src/rtl/ingest_front.sv",
    "build/eco/src/rtl/ingest_port.sv",
    "build/eco/src/rtl/lane_column.sv",
    "build/eco/src/rtl/lane_rotator.sv",
    "build/eco/src/rtl/llr_weight.sv",
    "build/eco/src/rtl/map_ram.sv",
    "build/eco/src/rtl/occasion_map.sv",
    "build/eco/src/rtl/output_fifo.sv",
    "build/eco/src/rtl/process_context.sv",
    "build/eco/src/rtl/process_control.sv",
    "build/eco/src/rtl/process_state.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/round_robin.sv",
    "build/eco/src/rtl/saturating_adder.sv",
    "build/eco/src/rtl/state_port.sv",
    "build/eco/src/rtl/state_ram.sv",
    "build/eco/src/rtl/stripe_divider.sv",
    "build/eco/src/rtl/touched_bits.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harq_tb",
    "files": [
      "build/eco/src/tb/harq_tb_if.sv",
      "build/eco/src/tb/harq_tb_pkg.sv",
      "build/eco/src/tb/harq_tb_bench.sv",
      "build/eco/src/tb/harq_tb_tests.sv",
      "build/eco/src/tb/harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/directed.txt"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=cancel",
      "+test=stalls,ingest_rate",
      "+test=arms,refusals",
      "+test=drain",
      "+test=scaling,weight_values,weight_bypass,weight_wrap,weight_saturation,weight_symmetry",
      "+test=axi",
      "+test=vectors",
      "+test=random +seed=1"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/harq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/harq_combiner_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
