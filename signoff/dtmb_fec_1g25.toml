# ---------------------------------------------------------------------------
# dtmb_fec_1g25.toml : sign-off configuration of the 1.25 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/dtmb_fec_1g25.limits.toml", "signoff/dtmb_fec_common.toml", "signoff/dtmb_fec_supply.toml"]

design = "designs/dtmb_fec_1g25.json"

# The grade's build folder, release 1.0's ECO folder, and the updated kit views
[vars]
flow = "build/1g25"
eco  = "build/eco"
kit  = "build/kit_update"

[files]
synth = "$flow/synth/dtmb_fec.v"
def   = "$flow/final/dtmb_fec.def"
gds   = "$flow/final/dtmb_fec.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Functional at every corner with clk_core at 800 ps. Shift keeps every clock
# at 10 ns, so it is timed at the slow and the fast corner only.
[[mode]]
name = "func"
sdc  = ["constraints/dtmb_fec_1g25_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/dtmb_fec_1g25_shift.sdc"]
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
# The grade is built afresh from synthesis, so only the chip-facing parts of
# release 1.0's ECO database are held: ports, pin shapes and order, outline.
[frozen]
start  = "$eco/final/dtmb_fec.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in replacement for release 1.0's ECO database in the chip's floorplan and bump map, and the die-area goal alone would pass a rotated or smaller die"
