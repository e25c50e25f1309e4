# Status bit 23 of release 1.1 on the spare clusters of the spine, written by hand: a copied cone
# brings and-or cells that no cluster holds. Clusters 7 to 4 lie in one row at y = 1118.88 um,
# 202 um apart, between the queue's count (x = 1714 um) and the ring register (x = 1005 um).
eco_metal_only

# Sticky flag, core clock: set by the queue's full flag, cleared by the core reset
eco_spare spare_7_flop sg13g2_sdfrbp_1
eco_spare spare_7_mux2 sg13g2_mux2_2
eco_wire spare_7_mux2/S net:u_det_queue.full_q
eco_wire spare_7_mux2/A0 cell:spare_7_flop/Q
eco_wire spare_7_mux2/A1 cell:spare_7_tiehi/L_HI
eco_wire spare_7_flop/D cell:spare_7_mux2/X
eco_wire spare_7_flop/CLK net:clknet_leaf_118__00412_
eco_wire spare_7_flop/RESET_B net:net2893
eco_wire spare_7_flop/SCE net:net301
eco_scan_insert spare_7_flop {u_hit_collector.slot_data_q[130]$_DFFE_PP_} {u_hit_collector.write_data[11]$_DFFE_PP_}

# Held word bit 23, core clock, no reset: loaded with the other held bits on the status capture
eco_spare spare_6_flop sg13g2_sdfrbp_1
eco_spare spare_6_mux2 sg13g2_mux2_2
eco_wire spare_6_mux2/S net:net1463
eco_wire spare_6_mux2/A0 cell:spare_6_flop/Q
eco_wire spare_6_mux2/A1 cell:spare_7_flop/Q
eco_wire spare_6_flop/D cell:spare_6_mux2/X
eco_wire spare_6_flop/CLK net:clknet_leaf_106__00412_
eco_wire spare_6_flop/RESET_B cell:spare_6_tiehi/L_HI
eco_wire spare_6_flop/SCE net:net365
eco_scan_insert spare_6_flop {u_bist_control.tap_fail[7]$_DFFE_PP0P_} {u_bist_control.tap_fail[15]$_DFFE_PP0P_}

# Ring copy bit 23, ring clock, ring reset: loaded with the other copied bits when the
# synchronized request meets no acknowledge
eco_spare spare_5_flop sg13g2_sdfrbp_1
eco_spare spare_5_mux2 sg13g2_mux2_2
eco_wire spare_5_mux2/S net:net1218
eco_wire spare_5_mux2/A0 cell:spare_5_flop/Q
eco_wire spare_5_mux2/A1 cell:spare_6_flop/Q
eco_wire spare_5_flop/D cell:spare_5_mux2/X
eco_wire spare_5_flop/CLK net:clknet_leaf_9__00441_
eco_wire spare_5_flop/RESET_B net:net2895
eco_wire spare_5_flop/SCE net:net2556
eco_scan_insert spare_5_flop {u_config_ring.ring_q[3]$_DFF_PP0_} {u_config_ring.ring_q[7]$_DFF_PP0_}

# Ring register bit 23: the ring copy on an update, the shift from bit 24 otherwise. The select is
# the inverted ring_update, under which the old and gate passes bit 24.
eco_spare spare_4_mux2 sg13g2_mux2_2
eco_wire spare_4_mux2/S net:_02535_
eco_wire spare_4_mux2/A0 cell:spare_5_flop/Q
eco_wire spare_4_mux2/A1 net:_03982_
eco_wire {u_config_ring.ring_q[23]$_DFF_PP0_/D} cell:spare_4_mux2/X
