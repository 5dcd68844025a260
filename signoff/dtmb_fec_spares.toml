# ---------------------------------------------------------------------------
# dtmb_fec_spares.toml : sign-off configuration of the spare-cell database
# ---------------------------------------------------------------------------

include = ["signoff/dtmb_fec_spares.limits.toml", "signoff/dtmb_fec_common.toml", "signoff/dtmb_fec_supply.toml"]

# The function is release 1.3's, so the patched copies of the RTL and the
# bench stand as the design, and release 1.3's netlist as its synthesis.
design = "designs/dtmb_fec_eco2.json"

# The level's build folder, release 1.3's build folder and the updated kit
[vars]
spares = "build/spares"
eco2   = "build/eco2"
kit    = "build/kit_update"

# The synthesized netlist holds no spare cell: spares enter at layout.
[files]
synth = "$eco2/synth/dtmb_fec.v"
def   = "$spares/final/dtmb_fec.def"
gds   = "$spares/final/dtmb_fec.gds"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# The spares go into release 1.3's handed-over database, and nothing of it
# may change but the spare cells, their tie nets and the fill around them.
[frozen]
start  = "$eco2/final/dtmb_fec.def"
keep   = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare_* are the spare groups and their tie nets (spare_<group>_tie_lo and _tie_hi), added in free sites with every input tied and every output open; they drive no net of the design"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Release 1.0's constraints. Shift runs every clock at 10 ns, so it is timed
# at the slow and the fast corner.
[[mode]]
name = "func"
sdc  = ["constraints/dtmb_fec_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/dtmb_fec_shift.sdc"]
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
# Faults
# ---------------------------------------------------------------------------
# Release 1.3's planted faults in the lines that the RTL patch adds, since
# the function and the bench are release 1.3's. The bench must fail on each.
[[fault]]
patch = "eco/faults/monitor_write_and_update.patch"
build = "make eco2_copies"
fails = "bench"

[[fault]]
patch = "eco/faults/monitor_read_channel.patch"
build = "make eco2_copies"
fails = "bench"
