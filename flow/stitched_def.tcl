# ---------------------------------------------------------------------------
# stitched_def.tcl : scan-stitched database written as DEF
# ---------------------------------------------------------------------------

read_db $::env(FLOW_INPUT)
write_def $::env(FLOW_OUTPUT)
