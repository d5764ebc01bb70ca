{
  "top": "harq_combiner",
  "files": [
    "rtl/harq_pkg.sv",
    "rtl/address_generator.sv",
    "rtl/arm_queue.sv",
    "rtl/axi_slave.sv",
    "rtl/bank_ram.sv",
    "rtl/bypass_match.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_wrapper.sv",
    "rtl/drain_engine.sv",
    "rtl/drain_scaler.sv",
    "rtl/event_counter.sv",
    "rtl/harq_combiner.sv",
    "rtl/ingest_front.sv",
    "rtl/ingest_port.sv",
    "rtl/lane_column.sv",
    "rtl/lane_rotator.sv",
    "rtl/map_ram.sv",
    "rtl/occasion_map.sv",
    "rtl/output_fifo.sv",
    "rtl/process_context.sv",
    "rtl/process_control.sv",
    "rtl/process_state.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin.sv",
    "rtl/saturating_adder.sv",
    "rtl/state_port.sv",
    "rtl/state_ram.sv",
    "rtl/stripe_divider.sv",
    "rtl/touched_bits.sv"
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
      "tb/harq_tb_if.sv",
      "tb/harq_tb_pkg.sv",
      "tb/harq_tb_bench.sv",
      "tb/harq_tb_tests.sv",
      "tb/harq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.txt"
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
      "+test=scaling",
      "+test=axi",
      "+test=vectors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/harq_model.py",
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
