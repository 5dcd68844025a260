tests/unit/unit_bench_pkg.sv
rtl/channel_context.sv
rtl/llr_ingest.sv
tests/unit/llr_ingest_tb.sv
