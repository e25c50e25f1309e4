# End checks of the ECO round under the layout tool's run record. Its timing is judged by the
# session after it, which extracts the routed result.
check_run {placement power_grid routed route_violations antennas}
