{
  "top": "dtmb_fec",
  "files": [
    "rtl/dtmb_fec_pkg.sv",
    "rtl/generated/bch_limits.sv",
    "rtl/bch_log.sv",
    "rtl/bch_syndrome.sv",
    "rtl/channel_context.sv",
    "rtl/check_lane.sv",
    "rtl/check_mem.sv",
    "rtl/clock_gate.sv",
    "rtl/cyclic_rotator.sv",
    "rtl/dtmb_fec.sv",
    "rtl/generated/bch_log_table.sv",
    "rtl/generated/ldpc_schedule_rom.sv",
    "rtl/generated/scrambler_table.sv",
    "rtl/hd_buffer.sv",
    "rtl/lane_array.sv",
    "rtl/layer_scheduler.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/llr_ingest.sv",
    "rtl/pass_pipe.sv",
    "rtl/posterior_mem.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/ts_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "dtmb_fec_tb",
    "files": [
      "tb/pass_through_check.sv",
      "tb/ingest_rule_check.sv",
      "tb/stream_rule_check.sv",
      "tb/register_rule_check.sv",
      "tb/dtmb_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates +seed=2",
      "+test=frames +seed=3",
      "+test=bch +seed=4",
      "+test=core_reset +seed=5",
      "+test=dropped_beat +seed=6",
      "+test=stream_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=backpressure +seed=9",
      "+test=channels +seed=10",
      "+test=registers +seed=11",
      "+test=channel_reset +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ldpc.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_compact.tcl",
    "sdc": [
      "constraints/dtmb_fec_compact_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
