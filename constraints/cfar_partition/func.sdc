# cfar_partition, functional mode

# Core clock
create_clock -name clk -period 5.714 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan off: the reset synchronizer is in the reset path and every flop loads its data
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Drivers and loads. Abstract views are written with the drive of every input set to 0, so that
# their arcs start at the pins.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets. The top drives every input straight from a register: the line bus from its
# pipeline stage beside the pin field, hit_ready from the collector, the configuration from the
# dealer and the BIST controls from their controller. That takes 0.45 ns clock to output, 0.4 ns
# for a buffer and up to 300 um of wire, and 0.8 ns for the clock skew allowed across the
# hierarchy, so inputs get 2.0 ns. Every output leaves a register of the partition by the same
# way, and the top's dealer, collector and BIST controller use it in logic before their own
# registers, so outputs must settle within 2.0 ns too, an output delay of the rest of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_in*]]
set outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_input_delay {*}$core -max 2.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 3.714 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Scan ports, at the same budgets while scan_en holds the chains still
set_input_delay {*}$core -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.714 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
