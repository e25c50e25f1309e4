# End checks of the placement stage under the layout tool's run record. Slack is judged by
# scripts/check_placed_timing.py against the placement target, and hold after the clock tree.
check_run {placement power_grid timed}
