# Paths of status bit 23 for flat timing (PATHS): name, a pin that the path passes, its end
full_to_sticky spare_7_mux2/S spare_7_flop/D
sticky_to_held spare_6_mux2/A1 spare_6_flop/D
capture_to_held spare_6_mux2/S spare_6_flop/D
held_to_ring_copy spare_5_mux2/A1 spare_5_flop/D
request_to_ring_copy spare_5_mux2/S spare_5_flop/D
ring_copy_to_ring spare_4_mux2/A0 {u_config_ring.ring_q\[23\]$_DFF_PP0_/D}
update_to_ring spare_4_mux2/S {u_config_ring.ring_q\[23\]$_DFF_PP0_/D}
shift_to_ring spare_4_mux2/A1 {u_config_ring.ring_q\[23\]$_DFF_PP0_/D}
scan_into_sticky {u_hit_collector.slot_data_q\[130\]$_DFFE_PP_/Q} spare_7_flop/SCD
scan_from_sticky spare_7_flop/Q {u_hit_collector.write_data\[11\]$_DFFE_PP_/SCD}
scan_into_held {u_bist_control.tap_fail\[7\]$_DFFE_PP0P_/Q} spare_6_flop/SCD
scan_from_held spare_6_flop/Q {u_bist_control.tap_fail\[15\]$_DFFE_PP0P_/SCD}
scan_into_ring_copy {u_config_ring.ring_q\[3\]$_DFF_PP0_/Q} spare_5_flop/SCD
scan_from_ring_copy spare_5_flop/Q {u_config_ring.ring_q\[7\]$_DFF_PP0_/SCD}
# Endpoints of the start that the change rewired or loaded, for the before-and-after table
ring_q23_input - {u_config_ring.ring_q\[23\]$_DFF_PP0_/D}
held_bit22_input - {u_config_ring.status_held_q\[22\]$_DFFE_PP_/D}
ring_copy_bit22_input - {u_config_ring.status_ring_q\[22\]$_DFFE_PP0P_/D}
write_data11_shift_input - {u_hit_collector.write_data\[11\]$_DFFE_PP_/SCD}
tap_fail15_shift_input - {u_bist_control.tap_fail\[15\]$_DFFE_PP0P_/SCD}
ring_q7_shift_input - {u_config_ring.ring_q\[7\]$_DFF_PP0_/SCD}
