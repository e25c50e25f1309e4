# dill_cfar, functional mode

# Core clock
create_clock -name clk -period 5.714 [get_ports clk]

# Register ring and TAP clocks, both asynchronous to the core
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]
create_clock -name tap_tck -period 40.0 [get_ports tap_tck]

# Uncertainty
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan off: the reset synchronizers are in the reset paths, the ring takes ring_clk and every flop
# loads its data
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tap_tck]

# Magnitude stream, west edge
set magnitude_in [get_ports {mag_tdata* mag_tvalid mag_tlast mag_tuser}]
set_input_delay {*}$core -max 4.16 $magnitude_in
set_input_delay {*}$core -min 0.0 $magnitude_in
set_output_delay {*}$core -max 4.16 [get_ports mag_tready]
set_output_delay {*}$core -min 0.0 [get_ports mag_tready]

# Detection stream, east edge
set detection_out [get_ports {det_tdata* det_tvalid det_tlast}]
set_input_delay {*}$core -max 2.9 [get_ports det_tready]
set_input_delay {*}$core -min 0.0 [get_ports det_tready]
set_output_delay {*}$core -max 2.9 $detection_out
set_output_delay {*}$core -min 0.0 $detection_out

# Scan and core reset, south and west edges, at 40% of the core period
set test_in [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -max 2.286 $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_output_delay {*}$core -max 2.286 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Register ring, south edge, at 40% of its period
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in ring_update}]
set_output_delay {*}$ring -max 8.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# TAP, south edge, at 40% of its period. tap_tdo leaves on the falling edge.
set_input_delay {*}$tap -max 16.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max 16.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# Asynchronous resets. Each is released through a two-flop synchronizer in its own domain, so
# its paths get one core period as a bound and no hold check.
set resets [get_ports {rst_n ring_rst_n tap_trst_n}]
# Bound on the asynchronous reset inputs, to every synchronizer they reach
set_max_delay -ignore_clock_latency -from $resets 5.714
# No hold check on the asynchronous reset inputs
set_false_path -hold -from $resets

# Ring and core crossings. The shadow word is held while its update toggle passes a two-flop
# synchronizer, and the status word while its request and acknowledge do, so each path only needs
# to settle within one core period.
# Bound from the ring to the core
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 5.714
# No hold check from the ring to the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound from the core to the ring
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 5.714
# No hold check from the core to the ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# TAP and core crossings. The BIST request and done pass two-flop synchronizers, and the map of
# failing SRAMs is held while done passes, so each path only needs to settle within one core period.
# Bound from the TAP to the core
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk] 5.714
# No hold check from the TAP to the core
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
# Bound from the core to the TAP
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck] 5.714
# No hold check from the core to the TAP
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
