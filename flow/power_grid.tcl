# ---------------------------------------------------------------------------
# power_grid.tcl : supply grid from M1 rails to the M9 mesh
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over logic and macros
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 straps join M6 to the mesh. M7 also carries signals, so they take a
# tenth of its tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0

# Mesh and block pins
# At 21.6 um the grid left 3.8 % of static drop (run route_03), so the pitch
# from M7 up is halved. Every second strap stays where the bumps land.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the V6 and V8 arrays within the sign-off deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# The macros' supply rails run on M4 across their width; the core's M5 straps pass over them and take vias down.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo [list $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_OUTPUT)
