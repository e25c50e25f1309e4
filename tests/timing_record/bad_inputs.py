#!/usr/bin/env python3
"""Bad and good inputs of the timing record: the classifier must fail on a broken TSV and sort a tiny good one
as expected, and the timing script must fail on a missing input."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CLASSIFIER = os.path.join(ROOT, "scripts", "timing_record.py")
TIMING = os.path.join(ROOT, "scripts", "timing_record.tcl")

COLUMNS = ("level mode corner check type path_group startpoint endpoint start_cell end_cell launch_clock "
           "capture_clock slack_ns required_ns arrival_ns logic_cells buffers cell_ns wire_ns launch_ns "
           "launch_latency_ns capture_latency_ns skew_ns crpr_ns margin_ns hierarchy").split()
FLOP = "sg13g2_sdfrbpq_1"


def row(start, end, slack, start_cell=FLOP, end_cell=FLOP, launch="clk", capture="clk", hierarchy="dill_cfar",
        level="dill_cfar"):
    return [level, "func", "slow", "setup", "check", capture, start, end, start_cell, end_cell, launch, capture,
            slack, "6.3", "6.5", "12", "2", "3.1", "0.1", "0.5", "1.4", "1.2", "-0.2", "0.04", "0.34", hierarchy]


# Endpoint and the class that it must fall in
GOOD = [
    (row("u_part1/g_lane[3].u_lane.pivot3[1]$_DFF_PP0_/Q", "u_part1/g_lane[3].u_lane.lead_count3[3]$_DFF_PP0_/D",
         "-0.317", hierarchy="u_part1"), "lanes"),
    (row("u_part0/u_vi.sum_operand[1]$_DFF_PP0_/Q", "u_part0/u_vi.sum_square[39]$_DFF_PP0_/D", "-0.2",
         hierarchy="u_part0"), "variability index"),
    (row("u_part2/u_window.cell_q[3]$_DFF_PP0_/Q", "u_part2/u_window.lead_q[7]$_DFF_PP0_/D", "0.1",
         hierarchy="u_part2"), "window"),
    (row("u_part0/u_line_buffer.g_sram[0].u_sram.u_macro/A_DOUT[14]", "u_part0/u_line_buffer.read_data[14]$_DFF_PP0_/D",
         "0.102", start_cell="RM_IHPSG13_1P_256x32_c2_bm_bist", hierarchy="u_part0"), "line buffer"),
    (row("u_part3/g_lane[2].u_lane.cut_q[1]$_DFF_PP0_/Q", "u_part3/u_hit_fifo.stored[3]$_DFF_PP0_/D", "0.166",
         hierarchy="u_part3"), "hit FIFO"),
    (row("u_part3/u_hit_fifo.head[0]$_DFF_PP0_/Q", "u_part3/u_hit_fifo.stored[2]$_DFF_PP0_/D", "0.2",
         hierarchy="u_part3"), "hit FIFO"),
    (row("u_det_queue.u_bank0.u_macro/A_DOUT[33]", "u_det_queue.bank0_read_q[33]$_DFF_P_/D", "-0.010",
         start_cell="RM_IHPSG13_1P_256x48_c2_bm_bist"), "queue"),
    (row("u_bist_control.u_queue_march.address_q[3]$_DFFE_PP0P_/Q", "u_det_queue.u_bank1.u_macro/A_BIST_ADDR[3]",
         "0.15", end_cell="RM_IHPSG13_1P_256x48_c2_bm_bist"), "BIST"),
    (row("mag_tdata[17]", "u_mag_input.port_data_q[17]$_DFF_P_/D", "-0.068", hierarchy="port>dill_cfar"),
     "top ports"),
    (row("u_reset_datapath.sync_q$_DFF_PN0_/Q", "u_part3/u_reset_sync.meta_q$_DFF_PN0_/RESET_B", "0.05",
         hierarchy="dill_cfar>u_part3"), "partition interface"),
    (row("bist_mode", "u_mbist.drain[0]$_DFFE_PP0P_/D", "0.255", level="cfar_partition",
         hierarchy="port>cfar_partition"), "partition interface"),
    (row("u_part1/g_lane[2].u_lane.cut_q[1]$_DFF_PP0_/Q", "u_part1/u_hit_fifo.g_store[3].u_cg_store.u_icg/GATE",
         "0.079", end_cell="sg13g2_slgcp_1", hierarchy="u_part1"), "clock-gate enables"),
    (row("u_config_ring.shadow_q[3]$_DFF_PP0_/Q", "u_line_dealer.config_q[3]$_DFF_PP0_/D", "0.2", launch="ring_clk"),
     "crossings"),
    (row("u_part0/u_scheduler.timer[1]$_DFF_PP0_/Q", "u_part0/u_scheduler.next_lane[0]$_DFF_PP0_/D", "0.2",
         hierarchy="u_part0"), "other (u_scheduler)"),
]

BAD = {
    "missing column": lambda rows: [[field for index, field in enumerate(line) if index != COLUMNS.index("margin_ns")]
                                    for line in rows],
    "unparsable number": lambda rows: rows[:1] + [rows[1][:12] + ["0.1x"] + rows[1][13:]] + rows[2:],
    "unknown endpoint": lambda rows: rows + [row("u_mystery.q_reg/Q", "u_mystery.d_reg/D", "0.1")],
    "unknown mode": lambda rows: rows + [["dill_cfar", "turbo"] + rows[1][2:]],
}


def write(folder, name, lines):
    path = os.path.join(folder, name + ".tsv")
    with open(path, "w") as handle:
        for line in lines:
            handle.write("\t".join(line) + "\n")
    return path


def classify(path):
    return subprocess.run([sys.executable, CLASSIFIER, path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                          text=True)


def main():
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        rows = [COLUMNS] + [line for line, _ in GOOD]

        # Good tiny TSV: a lane's path into the FIFO goes by its endpoint
        result = classify(write(folder, "good", rows))
        found = {}
        for line in result.stdout.splitlines():
            for _, label in GOOD:
                if line.startswith(label + "  "):
                    found[label] = int(line[len(label):].split()[2])
        expected = {}
        for _, label in GOOD:
            expected[label] = expected.get(label, 0) + 1
        if result.returncode != 0 or found != expected:
            print(f"good TSV: exit {result.returncode}, classes {found}, expected {expected}: NOT AS EXPECTED")
            print(result.stdout)
            missed += 1
        else:
            print(f"good TSV: {len(GOOD)} endpoints in {len(expected)} classes as expected")

        # Bad TSVs must fail
        for label, change in BAD.items():
            result = classify(write(folder, label.replace(" ", "_"), change([list(line) for line in rows])))
            caught = result.returncode != 0 and "FAIL" in result.stdout
            print(f"{label}: exit {result.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}"
                  f" ({result.stdout.strip().splitlines()[-1] if result.stdout.strip() else 'no output'})")
            missed += not caught

        # The timing script on a missing input
        environment = dict(os.environ, LEVEL="cfar_partition", PARTITION_SPEF=os.path.join(folder, "none.spef"),
                           RECORD_DIR=folder)
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", TIMING], env=environment,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        caught = result.returncode != 0 and "none.spef is missing" in result.stdout
        print(f"missing SPEF: exit {result.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}")
        missed += not caught
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
