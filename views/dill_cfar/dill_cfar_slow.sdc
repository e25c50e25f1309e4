# Written by flow/dill_cfar/views.tcl from constraints/dill_cfar/capture.sdc, set_driving_cell left out
# dill_cfar, scan capture mode

# Core clock from the tester
create_clock -name clk -period 10.0 [get_ports clk]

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

# Scan mode: the ring takes the top's clock and the TAP is held in reset. scan_en is left free, so
# both its fall ahead of the capture edge and the paths it selects are timed.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds the core and ring resets inactive through scan shift and capture, as the
# specification's scan section states; the resets reach their flops straight past the bypassed
# synchronizers and are timed in the functional modes only.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tap_tck]

# Magnitude stream, west edge, at 65% of the tester period
set magnitude_in [get_ports {mag_tdata* mag_tvalid mag_tlast mag_tuser}]
set_input_delay {*}$core -max 6.5 $magnitude_in
set_input_delay {*}$core -min 0.0 $magnitude_in
set_output_delay {*}$core -max 6.5 [get_ports mag_tready]
set_output_delay {*}$core -min 0.0 [get_ports mag_tready]

# Detection stream, east edge, at 45% of the tester period
set detection_out [get_ports {det_tdata* det_tvalid det_tlast}]
set_input_delay {*}$core -max 4.5 [get_ports det_tready]
set_input_delay {*}$core -min 0.0 [get_ports det_tready]
set_output_delay {*}$core -max 4.5 $detection_out
set_output_delay {*}$core -min 0.0 $detection_out

# Scan and resets, south and west edges, at 40% of the tester period. The tester drives the core
# and ring resets in step with clk.
set test_in [get_ports {scan_mode scan_en scan_in* rst_n ring_rst_n}]
set_input_delay {*}$core -max 4.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_output_delay {*}$core -max 4.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Register ring, south edge, at 40% of the tester period, as the ring shifts with the top's clock
set_input_delay {*}$core -max 4.0 [get_ports {ring_in ring_update}]
set_input_delay {*}$core -min 0.0 [get_ports {ring_in ring_update}]
set_output_delay {*}$core -max 4.0 [get_ports ring_out]
set_output_delay {*}$core -min 0.0 [get_ports ring_out]

# TAP, south edge, at 40% of its period. tap_tdo leaves on the falling edge.
set_input_delay {*}$tap -max 16.0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap -min 0.0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$tap -max 16.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# TAP and core crossings. The TAP is held in reset, but its flops still launch towards the core's
# synchronizers and take the BIST results, so these paths keep their bound of one tester period.
# Bound from the TAP to the core
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk] 10.0
# No hold check from the TAP to the core
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
# Bound from the core to the TAP
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck] 10.0
# No hold check from the core to the TAP
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

