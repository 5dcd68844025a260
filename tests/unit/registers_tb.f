rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/reg_port.sv
rtl/reg_file.sv
tests/unit/registers_tb.sv
