#!/usr/bin/env python3
"""Runs the flat IR script in func on a partition power report with every instance at 12 times its power and expects the drop items to fail."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "flat_ir.tcl")
FACTOR = 12.0


def main():
    source = os.environ.get("PARTITION_POWER",
                            os.path.join(ROOT, "build", "signoff", "cfar_partition.full", "power", "instances.tsv"))
    if not os.path.exists(source):
        sys.exit(f"bad_inputs: {source} is missing")
    with tempfile.TemporaryDirectory(prefix="flat_ir_bad_") as work:
        # Every instance at FACTOR times its power, so about 0.9% of drop becomes well over 2%
        scaled = os.path.join(work, "instances.tsv")
        with open(source) as inputs, open(scaled, "w") as output:
            header = inputs.readline()
            output.write(header)
            columns = header.rstrip("\n").split("\t")
            for line in inputs:
                fields = line.rstrip("\n").split("\t")
                for index, name in enumerate(columns):
                    if name.endswith("_w"):
                        fields[index] = repr(float(fields[index]) * FACTOR)
                output.write("\t".join(fields) + "\n")
        env = dict(os.environ, CASE="func", PARTITION_POWER=scaled, FLAT_IR_DIR=os.path.join(work, "out"))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", SCRIPT], env=env,
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        print("\n".join(lines))
        drops = [line for line in lines if line.startswith("FAIL flat_ir func VDD: drop")
                 or line.startswith("FAIL flat_ir func VSS: drop")]
        if run.returncode != 0 and len(drops) == 2:
            print(f"PASS flat_ir bad input: partition power at {FACTOR:g} times fails both rails")
            return 0
        print(f"FAIL flat_ir bad input: exit {run.returncode}, {len(drops)} of 2 drop items failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
