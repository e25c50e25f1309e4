#!/usr/bin/env python3
"""Runs the hold-cell classifier on a tiny top and on bad copies of it, and expects each bad copy to fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "hold_cells.py")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef")

# A magnitude input flop behind two hold cells from its port, and a dealer flop that it feeds
# through one more
GOOD_NETLIST = """module dill_cfar (clk, mag_tvalid, det_tvalid);
 input clk;
 input mag_tvalid;
 output det_tvalid;

 wire one;
 wire port_delayed;
 wire port_held;
 wire valid;
 wire valid_held;

 sg13g2_tiehi tie (.L_HI(one));
 sg13g2_dlygate4sd3_1 hold1 (.A(mag_tvalid),
    .X(port_delayed));
 sg13g2_buf_1 hold2 (.A(port_delayed),
    .X(port_held));
 sg13g2_dfrbpq_1 \\u_mag_input.valid_q  (.CLK(clk),
    .D(port_held),
    .RESET_B(one),
    .Q(valid));
 sg13g2_buf_1 hold3 (.A(valid),
    .X(valid_held));
 sg13g2_dfrbpq_1 \\u_line_dealer.valid_q  (.CLK(clk),
    .D(valid_held),
    .RESET_B(one),
    .Q(det_tvalid));
endmodule
"""

GOOD_SDC = """create_clock -name clk -period 6.4 [get_ports clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_delay -clock clk -max 4.16 [get_ports mag_tvalid]
set_input_delay -clock clk -min 0.0 [get_ports mag_tvalid]
set_output_delay -clock clk -max 2.9 [get_ports det_tvalid]
set_output_delay -clock clk -min 0.0 [get_ports det_tvalid]
"""


def def_of(netlist):
    names = re.findall(r"^ (sg13g2_\S+) (\\?\S+)", netlist, re.MULTILINE)
    lines = "".join(f"    - {name.lstrip(chr(92))} {master} + PLACED ( 0 0 ) N ;\n" for master, name in names)
    return (f"VERSION 5.8 ;\nDESIGN dill_cfar ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(names)} ;\n{lines}END COMPONENTS\nEND DESIGN\n")


def run(folder, netlist, sdc_dir, keep_def=None):
    netlist_path = os.path.join(folder, "dill_cfar.v")
    def_path = os.path.join(folder, "dill_cfar.def")
    with open(netlist_path, "w") as file:
        file.write(netlist)
    with open(def_path, "w") as file:
        file.write(keep_def if keep_def is not None else def_of(netlist))
    command = [sys.executable, SCRIPT, "--netlist", netlist_path, "--def", def_path, "--spef", "",
               "--partition-views", "", "--model", "abstract", "--macro-lef", SRAM_LEF,
               "--sdc-dir", sdc_dir, "--modes", "func", "--corners", "fast",
               "--work", os.path.join(folder, "work")]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--keep", help="folder to keep the inputs in")
    arguments = parser.parse_args()

    # Bad copies of the tiny top
    unknown_module = GOOD_NETLIST.replace("u_line_dealer.valid_q", "u_elsewhere.valid_q")
    truncated = GOOD_NETLIST[:GOOD_NETLIST.index(" sg13g2_buf_1 hold3") + 30]
    looped = GOOD_NETLIST.replace(".A(mag_tvalid),\n    .X(port_delayed)", ".A(port_held),\n    .X(port_delayed)")
    cases = [
        ("hold cell before a flop of no top module", unknown_module, True, r"^FAIL hold_cells classes: .*u_elsewhere"),
        ("netlist cut off inside an instance", truncated, True, r"^FAIL hold_cells inputs: .*truncated"),
        ("two hold cells feeding each other", looped, True, r"^FAIL hold_cells chains: "),
        ("no constraints for the mode", GOOD_NETLIST, False, r"^FAIL hold_cells timing: .*func fast"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        base = arguments.keep or work
        good_sdc = os.path.join(base, "sdc")
        empty_sdc = os.path.join(base, "no_sdc")
        os.makedirs(good_sdc, exist_ok=True)
        os.makedirs(empty_sdc, exist_ok=True)
        with open(os.path.join(good_sdc, "func.sdc"), "w") as file:
            file.write(GOOD_SDC)

        folder = os.path.join(base, "good")
        os.makedirs(folder, exist_ok=True)
        status, output = run(folder, GOOD_NETLIST, good_sdc)
        expected = r"^PASS hold_cells: 3 hold cells in 2 chains"
        if status != 0 or not re.search(expected, output, re.MULTILINE):
            print(f"good input: exit {status}, NOT PASSED\n{output}", end="")
            failures += 1
        else:
            print(f"good input: exit 0\n{output}", end="")

        for index, (label, netlist, with_sdc, expected) in enumerate(cases):
            folder = os.path.join(base, f"bad{index}")
            os.makedirs(folder, exist_ok=True)
            status, output = run(folder, netlist, good_sdc if with_sdc else empty_sdc, def_of(GOOD_NETLIST))
            caught = status != 0 and re.search(expected, output, re.MULTILINE)
            print(f"{label}: exit {status}, {'failed as expected' if caught else 'NOT CAUGHT'}\n{output}", end="")
            failures += not caught
    print(f"bad_inputs: the good input passed and {len(cases)} of {len(cases)} bad inputs failed as expected"
          if failures == 0 else f"bad_inputs: {failures} cases not as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
