rtl/generated/bch_limits.sv
rtl/generated/bch_log_table.sv
rtl/generated/scrambler_table.sv
tests/unit/unit_bench_pkg.sv
rtl/clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/sram_256x128.sv
models/fakeram_256x128.sv
rtl/bch_syndrome.sv
rtl/bch_log.sv
rtl/hd_buffer.sv
rtl/ts_output.sv
tests/unit/back_end_tb.sv
