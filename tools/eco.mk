# ---------------------------------------------------------------------------
# eco.mk : tool commands behind the kit-update ECO targets
# ---------------------------------------------------------------------------

# ECO stages run in laypnr like the layout stages, with closing checks of their own.
ECO_LAYOUT = FLOW_HOOK=tools/eco_hook.tcl ECO_ESTIMATES=tools/eco_estimates.tcl laypnr --no-guess -exit

# Equivalence of the ECO netlist with the frozen netlist
EQUIVALENCE_NETLISTS = tools/equivalence_netlists.sh
