rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/scan_lockup.sv
rtl/common/sram_256x32.sv
rtl/common/sram_256x48.sv
rtl/partition/cfar_lane.sv
rtl/partition/cfar_vi.sv
rtl/partition/cfar_window.sv
rtl/partition/cfar_line_buffer.sv
rtl/partition/cfar_hit_fifo.sv
rtl/partition/cfar_scheduler.sv
rtl/partition/cfar_mbist.sv
rtl/partition/cfar_partition.sv
rtl/top/mag_input.sv
rtl/top/line_dealer.sv
rtl/top/hit_collector.sv
rtl/top/det_queue.sv
rtl/top/det_output.sv
rtl/top/config_ring.sv
rtl/top/jtag_tap.sv
rtl/top/queue_march.sv
rtl/top/bist_control.sv
rtl/top/scan_clocking.sv
rtl/top/dill_cfar.sv
