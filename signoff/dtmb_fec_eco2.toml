# ---------------------------------------------------------------------------
# dtmb_fec_eco2.toml : sign-off configuration of the iteration-monitor ECO
# ---------------------------------------------------------------------------

include = ["signoff/dtmb_fec_eco2.limits.toml", "signoff/dtmb_fec_common.toml", "signoff/dtmb_fec_supply.toml",
           "signoff/dtmb_fec_eco2_frozen.toml"]

# The patched copies of the RTL and the bench, built by make eco2_copies.
# The [frozen] table, with the ECO's own changes as exceptions, is written by
# eco/eco2_frozen.py into dtmb_fec_eco2_frozen.toml.
design = "designs/dtmb_fec_eco2.json"

# The level's build folder, release 1.0's ECO folder, and the updated kit views
[vars]
eco2 = "build/eco2"
eco  = "build/eco"
kit  = "build/kit_update"

# The patched RTL synthesized with release 1.0's settings on the updated kit
[files]
synth = "$eco2/synth/dtmb_fec.v"
def   = "$eco2/final/dtmb_fec.def"
gds   = "$eco2/final/dtmb_fec.gds"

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
# No mutant of the default draw falls in the lines that the RTL patch adds,
# so two faults are planted there: the write-and-update rule and the read
# decode of ITER_MONITOR[1]. The bench must fail on each.
[[fault]]
patch = "eco/faults/monitor_write_and_update.patch"
build = "make eco2_copies"
fails = "bench"

[[fault]]
patch = "eco/faults/monitor_read_channel.patch"
build = "make eco2_copies"
fails = "bench"
