# dill_cfar, scan shift mode

# Core clock from the tester
create_clock -name clk -period 10.0 [get_ports clk]

# Shift clocks. In shift the slot counter steps every tester cycle and each gate passes one pulse
# of clk in four: slot 0 to u_part0 and the top's own registers, slots 1 to 3 to u_part1 to u_part3.
# Each is a generated clock of clk at its gate's output, rising on the slot's edge and falling 5 ns
# later, so that the chains are timed over the 30 ns from one segment to the next.
# Slot 0, u_part0
create_generated_clock -name shift_clk0 -source [get_pins u_scan_clocking.u_gate_part0.u_icg/CLK] \
    -master_clock clk -edges {1 2 9} [get_pins u_scan_clocking.u_gate_part0.u_icg/GCLK]
# Slot 1, u_part1
create_generated_clock -name shift_clk1 -source [get_pins u_scan_clocking.u_gate_part1.u_icg/CLK] \
    -master_clock clk -edges {3 4 11} [get_pins u_scan_clocking.u_gate_part1.u_icg/GCLK]
# Slot 2, u_part2
create_generated_clock -name shift_clk2 -source [get_pins u_scan_clocking.u_gate_part2.u_icg/CLK] \
    -master_clock clk -edges {5 6 13} [get_pins u_scan_clocking.u_gate_part2.u_icg/GCLK]
# Slot 3, u_part3
create_generated_clock -name shift_clk3 -source [get_pins u_scan_clocking.u_gate_part3.u_icg/CLK] \
    -master_clock clk -edges {7 8 15} [get_pins u_scan_clocking.u_gate_part3.u_icg/GCLK]
# Slot 0, the top's own registers and the register ring
create_generated_clock -name shift_clk_top -source [get_pins u_scan_clocking.u_gate_top.u_icg/CLK] \
    -master_clock clk -edges {1 2 9} [get_pins u_scan_clocking.u_gate_top.u_icg/GCLK]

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

# Scan shift: every flop loads its scan input, the ring takes the top's clock and the TAP is held
# in reset
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The tester holds the core and ring resets inactive through scan shift and capture, as the
# specification's scan section states; the resets reach their flops straight past the bypassed
# synchronizers and are timed in the functional modes only.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set top [at_mean_arrival shift_clk_top]
set first [at_mean_arrival shift_clk3]
set tap [at_mean_arrival tap_tck]

# Magnitude stream, west edge. Its registers shift on the top's shift clock, so the port is timed
# against that clock at the test modes' share, 65% of its period.
set magnitude_in [get_ports {mag_tdata* mag_tvalid mag_tlast mag_tuser}]
set_input_delay {*}$top -max 26.0 $magnitude_in
set_input_delay {*}$top -min 0.0 $magnitude_in
set_output_delay {*}$top -max 26.0 [get_ports mag_tready]
set_output_delay {*}$top -min 0.0 [get_ports mag_tready]

# Detection stream, east edge, on the top's shift clock at 45% of its period
set detection_out [get_ports {det_tdata* det_tvalid det_tlast}]
set_input_delay {*}$top -max 18.0 [get_ports det_tready]
set_input_delay {*}$top -min 0.0 [get_ports det_tready]
set_output_delay {*}$top -max 18.0 $detection_out
set_output_delay {*}$top -min 0.0 $detection_out

# Scan controls and resets, south and west edges, at 40% of the tester period. The tester drives
# the core and ring resets in step with clk.
set test_in [get_ports {scan_mode scan_en rst_n ring_rst_n}]
set_input_delay {*}$core -max 4.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in

# Scan data at 40% of the shift period, on the shift clock of the segment behind each port:
# scan_in feeds u_part3, and scan_out leaves the top's segment
set_input_delay {*}$first -max 16.0 [get_ports scan_in*]
set_input_delay {*}$first -min 0.0 [get_ports scan_in*]
set_output_delay {*}$top -max 16.0 [get_ports scan_out*]
set_output_delay {*}$top -min 0.0 [get_ports scan_out*]

# Register ring, south edge, at 40% of the shift period, as the ring shifts with the top's registers
set_input_delay {*}$top -max 16.0 [get_ports {ring_in ring_update}]
set_input_delay {*}$top -min 0.0 [get_ports {ring_in ring_update}]
set_output_delay {*}$top -max 16.0 [get_ports ring_out]
set_output_delay {*}$top -min 0.0 [get_ports ring_out]

# TAP, south edge, at 40% of its period. tap_tdo leaves on the falling edge.
set_input_delay {*}$tap -max 16.0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap -min 0.0 [get_ports {tap_tms tap_tdi tap_trst_n}]
set_output_delay {*}$tap -max 16.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# TAP and core crossings. The TAP is held in reset, but its flops still launch towards the core's
# synchronizers and take the BIST results, so these paths keep their bound of one tester period.
# Bound from the TAP to the core
set_max_delay -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks shift_clk_top] 10.0
# No hold check from the TAP to the core
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks shift_clk_top]
# Bound from the core to the TAP
set_max_delay -ignore_clock_latency -from [get_clocks shift_clk_top] -to [get_clocks tap_tck] 10.0
# No hold check from the core to the TAP
set_false_path -hold -from [get_clocks shift_clk_top] -to [get_clocks tap_tck]
