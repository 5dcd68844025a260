{
  "top": "dtmb_fec",
  "files": [
    "build/eco2/rtl/dtmb_fec_pkg.sv",
    "build/eco2/rtl/generated/bch_limits.sv",
    "build/eco2/rtl/bch_log.sv",
    "build/eco2/rtl/bch_syndrome.sv",
    "build/eco2/rtl/channel_context.sv",
    "build/eco2/rtl/check_lane.sv",
    "build/eco2/rtl/check_mem.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/cyclic_rotator.sv",
    "build/eco2/rtl/dtmb_fec.sv",
    "build/eco2/rtl/generated/bch_log_table.sv",
    "build/eco2/rtl/generated/ldpc_schedule_rom.sv",
    "build/eco2/rtl/generated/scrambler_table.sv",
    "build/eco2/rtl/hd_buffer.sv",
    "build/eco2/rtl/lane_array.sv",
    "build/eco2/rtl/layer_scheduler.sv",
    "build/eco2/rtl/ldpc_decoder.sv",
    "build/eco2/rtl/llr_ingest.sv",
    "build/eco2/rtl/pass_pipe.sv",
    "build/eco2/rtl/posterior_mem.sv",
    "build/eco2/rtl/reg_file.sv",
    "build/eco2/rtl/reg_port.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/sram_256x128.sv",
    "build/eco2/rtl/sram_64x256.sv",
    "build/eco2/rtl/sync_2ff.sv",
    "build/eco2/rtl/ts_output.sv"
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
      "build/eco2/tb/pass_through_check.sv",
      "build/eco2/tb/ingest_rule_check.sv",
      "build/eco2/tb/stream_rule_check.sv",
      "build/eco2/tb/register_rule_check.sv",
      "build/eco2/tb/dtmb_fec_tb.sv"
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
    "config": "eco/eco2_settings.tcl",
    "sdc": [
      "constraints/dtmb_fec_func.sdc"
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
