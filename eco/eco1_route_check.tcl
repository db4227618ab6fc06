# ==============================================================================
# eco1_route_check.tcl    Router's checker on one tile of the ECO routing
# ==============================================================================

# Not run by make: part of the held-wire rounds (eco/eco1_route.sh).

# ECO1_ROUTED names the spliced database, ECO1_TILE a box in database units
# and ECO1_REPORT the marker file. Held wires were obstructions in the
# scratch design, so the router never judged a held wire against a new cell,
# nor some spacing rules against a held wire. Here the real design is
# checked. The whole die at once took 37 GB, so it is checked a tile a
# session.

read_db $::env(ECO1_ROUTED)
set_routing_layers -signal M2-M7 -clock M4-M7
drt::check_drc -box $::env(ECO1_TILE) -output_file $::env(ECO1_REPORT)
