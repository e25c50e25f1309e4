# Top ECO edits

# Round 1: the reset mux drives both partition reset inverters. A copy of it beside it takes the
# inverter of u_part0 and u_part2, which halves the load on each.
eco_clone _04925_ {rebuffer2313/A} eco_reset_mux
