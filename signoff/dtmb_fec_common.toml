# ---------------------------------------------------------------------------
# dtmb_fec_common.toml : sign-off settings shared by every level
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit ships an empty stub for the posterior macro, and a model of the
# message macro that merges writes, so both take the project's own model.
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Resets enter through their synchronizers in functional mode. In shift the
# scan_mode bypass takes each domain's reset straight from its pin, so that
# the tester controls it.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in scan mode each domain's reset comes from its pin through the scan_mode bypass, held by the tester while shifting"

# Register-port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request$_DFFE_PP_", "u_reg_file.acknowledge$_DFFE_PP_"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write$_DFFE_PP_", "u_reg_port.address*", "u_reg_port.write_data*", "u_reg_file.read_data*"]
reason = "access fields and read data stay in their port registers for the whole handshake, and are taken only after the synchronized request or acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "reg_addr[0]", "reg_addr[1]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]",
]
reason = "registers are 32-bit words at byte addresses, so reg_addr[1:0] is ignored, and no writable field holds write-data bits 7:4 or 31:12 (interface document, section 4.1); synthesis removes their unread port registers"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------
# Each entry below but the last is code that no legal input reaches. The last
# is a generated table that is checked entry by entry outside the bench.
[[coverage.exclude]]
module = "ldpc_schedule_rom"
text   = ["default: layers = 6'd0;", "default: record_words = 4'd0;"]
reason = "the decoder takes its rate at start, and the ingest starts no codeword of the reserved rate 3, so the ROM sees only the rates' own layers"

[[coverage.exclude]]
module = "scrambler_table"
text   = ["default: state = 15'b000000000000000;"]
reason = "the scrambler index of a BCH codeword is at most 23 (specification, section 2.3), so indices 24 to 31 are never looked up"

[[coverage.exclude]]
module = "layer_scheduler"
text   = ["default: begin"]
reason = "the state register leaves reset in IDLE and takes only the six named states, so no input leads to an unused state code"

[[coverage.exclude]]
module = "reg_port"
text   = ["if (~acknowledge_sync) begin"]
reason = "at the specified clock periods the core drops its acknowledge within four clk_core cycles of the request falling, so the synchronized acknowledge is low before the port reaches its release state, because reg_req can fall only after reg_ack rises"

[[coverage.exclude]]
module = "bch_log_table"
reason = "the generated discrete-log ROM has one case item for each of the 1,024 syndromes, which the bench's codewords reach only in part; model/test_model.py checks every entry against powers of alpha, and CI checks that the file equals its generator's output"
