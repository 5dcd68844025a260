# ---------------------------------------------------------------------------
# eco_settings.tcl : settings of the kit-update ECO, by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Map
# ---------------------------------------------------------------------------
# Each banned cell goes to the size or decomposition of the committed map,
# written by eco/make_cell_map.py.
set cell_map        eco/cell_map.tsv
set eco_cell_suffix _ASAP7_75t_

# New and resized cells are legalized with all other cells locked. A cell
# that finds no site within this distance (um) stops the stage.
set eco_max_displacement {20 4}

# ---------------------------------------------------------------------------
# Repair at global route
# ---------------------------------------------------------------------------
# Setup at SS and hold at FF, with the updated layer RC. The worst paths
# lost about 25 ps from global to detailed routes in the first ECO runs, so
# the setup margin is kept larger than the flow's.
set eco_corners      {SS FF}
set eco_setup_margin 30
set eco_hold_margin  15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Detailed routing is called again while markers remain, up to this count.
set eco_route_calls 3

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Sign-off extracts each net within about 6 ps of hold of the flow's own
# extraction, so the hold margin on routed wires is 10 ps plus that.
set eco_routed_setup_margin 30
set eco_routed_hold_margin  16

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
set eco_finish_corners {SS TT FF}
