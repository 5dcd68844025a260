# ---------------------------------------------------------------------------
# eco2.mk : tool commands behind the iteration-monitor ECO targets
# ---------------------------------------------------------------------------

# The functional ECO's own stages run in laypnr with closing checks of their own; its routing and finishing stages
# are the kit-update ECO's, with that ECO's checks.
ECO2_LAYOUT = FLOW_HOOK=tools/eco2_hook.tcl ECO_ESTIMATES=tools/eco_estimates.tcl laypnr --no-guess -exit
