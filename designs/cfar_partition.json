{
  "top": "cfar_partition",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/partition/cfar_lane.sv",
    "rtl/partition/cfar_vi.sv",
    "rtl/partition/cfar_window.sv",
    "rtl/partition/cfar_line_buffer.sv",
    "rtl/partition/cfar_hit_fifo.sv",
    "rtl/partition/cfar_scheduler.sv",
    "rtl/partition/cfar_mbist.sv",
    "rtl/partition/cfar_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dill_cfar_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/scan_lockup.sv",
      "rtl/common/sram_256x48.sv",
      "rtl/top/mag_input.sv",
      "rtl/top/line_dealer.sv",
      "rtl/top/hit_collector.sv",
      "rtl/top/det_queue.sv",
      "rtl/top/det_output.sv",
      "rtl/top/config_ring.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/queue_march.sv",
      "rtl/top/bist_control.sv",
      "rtl/top/scan_clocking.sv",
      "rtl/top/dill_cfar.sv",
      "tb/dill_cfar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=cfgchange",
      "+test=malformed",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=reset_xfer",
      "+test=restart",
      "+test=golden"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cfar_partition/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
