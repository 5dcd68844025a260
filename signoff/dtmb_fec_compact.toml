# ---------------------------------------------------------------------------
# dtmb_fec_compact.toml : sign-off configuration of the compact derivative
# ---------------------------------------------------------------------------

include = ["signoff/dtmb_fec_compact.limits.toml", "signoff/dtmb_fec_common.toml", "signoff/dtmb_fec_compact_supply.toml"]

design = "designs/dtmb_fec_compact.json"

# The derivative's build folder, release 1.0's ECO folder, and the updated kit views
[vars]
flow = "build/compact"
eco  = "build/eco"
kit  = "build/kit_update"

[files]
synth = "$flow/synth/dtmb_fec.v"
def   = "$flow/final/dtmb_fec.def"
gds   = "$flow/final/dtmb_fec.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Functional at every corner with clk_core at 909 ps. Shift keeps every clock
# at 10 ns, so it is timed at the slow and the fast corner only.
[[mode]]
name = "func"
sdc  = ["constraints/dtmb_fec_compact_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/dtmb_fec_compact_shift.sdc"]
corners = ["SS", "FF"]

# ---------------------------------------------------------------------------
# Updated extraction rules
# ---------------------------------------------------------------------------
# Wire capacitance 10% higher on M1 to M5 and 5% higher on M6 and M7
[[corner]]
name = "SS"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "$kit/rcx_patterns.rules"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# The derivative is a new footprint built afresh from synthesis. The chip's
# wiring to the demapper, the stream mux and the fabric keeps its sides and
# order, so ports and pin order are held to release 1.0's ECO database,
# while pin positions and the outline change by design.
[frozen]
start  = "$eco/final/dtmb_fec.def"
keep   = ["ports", "pin_order"]
reason = "the compact derivative is a new footprint for chips that need the block smaller; the chip's floorplan and bump map are made for its outline, and only the ports and the pins' edges and order carry over from release 1.0"
