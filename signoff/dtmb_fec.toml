# ---------------------------------------------------------------------------
# dtmb_fec.toml : sign-off configuration of the frozen design
# ---------------------------------------------------------------------------

include = "signoff/dtmb_fec.limits.toml"
design  = "design.json"

# The flow's build folder; another one is named on the command line
# (signoff run ... -D flow=build/other).
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/dtmb_fec.v"
def   = "$flow/final/dtmb_fec.def"
gds   = "$flow/final/dtmb_fec.gds"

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
# Modes
# ---------------------------------------------------------------------------
# Functional at every corner. Shift runs every clock at 10 ns, where setup
# is far from binding, so it is timed at the slow and the fast corner.
[[mode]]
name = "func"
sdc  = ["constraints/dtmb_fec_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/dtmb_fec_shift.sdc"]
corners = ["SS", "FF"]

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
# Supply
# ---------------------------------------------------------------------------
# The top feeds the block's M9 supply pins from a staggered bump array of
# 43.2 um pitch for each net: VDD on every second VDD strap (x from 9.36 um)
# at y = 23.04 um and every 43.2 um on, VSS on every second VSS strap (x from
# 27.76 um) at y = 44.64 um and every 43.2 um on.
[power]
sources.VDD = [
  ["M9",   9.36,  23.04], ["M9",   9.36,  66.24], ["M9",   9.36, 109.44], ["M9",   9.36, 152.64], ["M9",   9.36, 195.84],
  ["M9",  52.56,  23.04], ["M9",  52.56,  66.24], ["M9",  52.56, 109.44], ["M9",  52.56, 152.64], ["M9",  52.56, 195.84],
  ["M9",  95.76,  23.04], ["M9",  95.76,  66.24], ["M9",  95.76, 109.44], ["M9",  95.76, 152.64], ["M9",  95.76, 195.84],
  ["M9", 138.96,  23.04], ["M9", 138.96,  66.24], ["M9", 138.96, 109.44], ["M9", 138.96, 152.64], ["M9", 138.96, 195.84],
  ["M9", 182.16,  23.04], ["M9", 182.16,  66.24], ["M9", 182.16, 109.44], ["M9", 182.16, 152.64], ["M9", 182.16, 195.84],
  ["M9", 225.36,  23.04], ["M9", 225.36,  66.24], ["M9", 225.36, 109.44], ["M9", 225.36, 152.64], ["M9", 225.36, 195.84],
]
sources.VSS = [
  ["M9",  27.76,  44.64], ["M9",  27.76,  87.84], ["M9",  27.76, 131.04], ["M9",  27.76, 174.24], ["M9",  27.76, 217.44],
  ["M9",  70.96,  44.64], ["M9",  70.96,  87.84], ["M9",  70.96, 131.04], ["M9",  70.96, 174.24], ["M9",  70.96, 217.44],
  ["M9", 114.16,  44.64], ["M9", 114.16,  87.84], ["M9", 114.16, 131.04], ["M9", 114.16, 174.24], ["M9", 114.16, 217.44],
  ["M9", 157.36,  44.64], ["M9", 157.36,  87.84], ["M9", 157.36, 131.04], ["M9", 157.36, 174.24], ["M9", 157.36, 217.44],
  ["M9", 200.56,  44.64], ["M9", 200.56,  87.84], ["M9", 200.56, 131.04], ["M9", 200.56, 174.24], ["M9", 200.56, 217.44],
]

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
