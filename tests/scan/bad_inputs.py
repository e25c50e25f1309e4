#!/usr/bin/env python3
"""Makes bad stitched netlists and scan definitions from good ones and expects the scan check and the shift
simulation to fail them."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_check import read_chain_file  # noqa: E402

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def verilog_name(name):
    return name if PLAIN_NAME.fullmatch(name) else f"\\{name} "


def instance_span(text, name):
    match = re.search(r"^ *\S+ " + re.escape(verilog_name(name)) + r" *\(", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"bad_inputs: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(\s*(\\\S+ |[^)\s]+)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"bad_inputs: {name} has no pin {pin}")
    return match.group(1).strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\(\s*(\\\S+ |[^)\s]+)\s*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"bad_inputs: {name} has no pin {pin}")
    return text[:start] + block + text[end:]


def as_net(net):
    return f"{net} " if net.startswith("\\") else net


def run(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-netlist", default=os.path.join(ROOT, "build/cfar_partition/scan/cfar_partition.v"))
    parser.add_argument("--partition-chains", default=os.path.join(ROOT, "build/cfar_partition/scan/chains.txt"))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/dill_cfar/scan/dill_cfar.v"))
    parser.add_argument("--top-chains", default=os.path.join(ROOT, "build/dill_cfar/scan/chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_bad_inputs"))
    args = parser.parse_args()

    for path in (args.partition_netlist, args.partition_chains, args.top_netlist, args.top_chains):
        if not os.path.isfile(path):
            print(f"bad_inputs: missing {path}")
            return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    with open(args.partition_netlist) as handle:
        partition = handle.read()
    with open(args.top_netlist) as handle:
        top = handle.read()
    partition_chains = read_chain_file(args.partition_chains)

    def write(name, text):
        path = os.path.join(args.work, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    check = [sys.executable, os.path.join(ROOT, "scripts/scan_check.py")]
    simulate = [sys.executable, os.path.join(ROOT, "scripts/scan_shift_sim.py")]
    with_partition = ["--partition-netlist", args.partition_netlist, "--partition-chains", args.partition_chains]

    # Scan definitions of the top, written from the same chain files
    definitions = os.path.join(args.work, "dill_cfar.stil")
    status, output = run([sys.executable, os.path.join(ROOT, "scripts/write_scan_stil.py"),
                          "--netlist", args.top_netlist, "--chains", args.top_chains,
                          "--partition-chains", args.partition_chains,
                          "--shift-sdc", os.path.join(ROOT, "constraints/dill_cfar/shift.sdc"),
                          "--capture-sdc", os.path.join(ROOT, "constraints/dill_cfar/capture.sdc"),
                          "-o", definitions])
    if status != 0:
        print(f"bad_inputs: the scan definitions could not be written: {output.strip()}")
        return 1
    with open(definitions) as handle:
        good_definitions = handle.read()
    with_definitions = with_partition + ["--definitions", definitions]
    simulate_top = ["--partition-netlist", args.partition_netlist]
    cases = []

    # Good inputs pass
    cases.append(("good partition, check", check + [args.partition_netlist, args.partition_chains], True, []))
    cases.append(("good top, check", check + [args.top_netlist, args.top_chains] + with_definitions, True, []))
    cases.append(("good partition, simulation", simulate + [args.partition_netlist, args.partition_chains,
                                                            "--work", os.path.join(args.work, "sim_good_partition")],
                  True, []))
    cases.append(("good top, simulation", simulate + [args.top_netlist, definitions] + simulate_top +
                  ["--work", os.path.join(args.work, "sim_good_top")], True, []))

    # Broken chain: one shift input of chain 3 in the partition tied low
    victim = partition_chains[3]["cells"][100][0]
    broken = write("partition_broken_chain.v", set_pin(partition, victim, "SCD", "1'b0"))
    cases.append((f"partition chain 3 broken at {victim}, check", check + [broken, args.partition_chains], False,
                  ["FAIL chain 3", "FAIL coverage"]))
    cases.append(("partition chain 3 broken, simulation",
                  simulate + [broken, args.partition_chains, "--work", os.path.join(args.work, "sim_broken")],
                  False, ["MISMATCH chain 3"]))

    # Bank clock gates: one gate's test enable tied low, and one flop behind a gate left plain
    gate = next(name for name in re.findall(r"^ *sg13g2_slgcp_1 (\\\S+ |\S+) *\(", partition, re.MULTILINE)
                if not name.strip().lstrip("\\").startswith("u_scan_clocking."))
    gate = gate.strip().lstrip("\\")
    closed = write("partition_closed_gate.v", set_pin(partition, gate, "SCE", "1'b0"))
    cases.append((f"partition with {gate} closed in shift, check", check + [closed, args.partition_chains], False,
                  ["FAIL clock gates"]))
    gated = next(name for chain in partition_chains.values() for name, _ in chain["cells"] if "u_window.cells" in name)
    start, end = instance_span(partition, gated)
    block = re.sub(r"\.(SCD|SCE)\(\s*(\\\S+ |[^)\s]+)\s*\),?\s*", "", partition[start:end])
    block = block.replace("sg13g2_sdfrbp_1 ", "sg13g2_dfrbp_1 ", 1)
    plain = write("partition_plain_gated_flop.v", partition[:start] + block + partition[end:])
    cases.append((f"partition with {gated} left plain behind its gate, check",
                  check + [plain, args.partition_chains], False, ["FAIL coverage"]))

    # Missing lockup: the latch between u_part1 and u_part0 on chain 2 replaced by a wire
    latch = "g_chain[2].u_lockup_part1.u_latch"
    data = pin_net(top, latch, "D")
    output = pin_net(top, latch, "Q")
    start, end = instance_span(top, latch)
    missing = top[:start] + top[end:]
    missing = missing.replace("endmodule", f" assign {as_net(output)} = {as_net(data)};\nendmodule", 1)
    missing = write("top_missing_lockup.v", missing)
    cases.append((f"top without {latch}, check", check + [missing, args.top_chains] + with_partition, False,
                  ["FAIL chain 2", "FAIL lockup latches"]))

    # Spare flops: one held on its cluster's tie cell stays out of the chains, one that a change has
    # put on the top's clock but on no chain is a coverage fault
    clocked = next(name for name, _ in read_chain_file(args.top_chains)[0]["cells"] if "$" in name)
    clock_net = as_net(pin_net(top, clocked, "CLK"))
    spare = ("  sg13g2_tielo spare_99_tielo (.L_LO(spare_99_tielo_net));\n"
             "  sg13g2_sdfrbp_1 spare_99_flop (.CLK(CLOCK), .D(spare_99_tielo_net), .RESET_B(spare_99_tielo_net),\n"
             "    .SCD(spare_99_tielo_net), .SCE(spare_99_tielo_net), .Q(spare_99_q), .Q_N(spare_99_qn));\n")
    wires = "  wire spare_99_tielo_net;\n  wire spare_99_q;\n  wire spare_99_qn;\n"
    tied = write("top_free_spare.v", top.replace("endmodule", wires + spare.replace("CLOCK", "spare_99_tielo_net")
                                                  + "endmodule", 1))
    cases.append(("top with a free spare flop, check", check + [tied, args.top_chains] + with_partition, True, []))
    loose = write("top_clocked_spare.v", top.replace("endmodule", wires + spare.replace("CLOCK", clock_net)
                                                     + "endmodule", 1))
    cases.append(("top with a spare flop on the clock but on no chain, check",
                  check + [loose, args.top_chains] + with_partition, False, ["FAIL coverage"]))

    # Chain end on a synchronizer's first stage: the partition's reset synchronizer moved to the end of
    # chain 0
    first_stage = None
    for k, chain in partition_chains.items():
        names = [name for name, _ in chain["cells"]]
        for i, name in enumerate(names[:-1]):
            if re.search(r"(^|\.)meta_q(\$|\[|$)", name):
                first_stage = (k, i, name, names[i + 1])
    if first_stage is None:
        print("bad_inputs: no synchronizer first stage inside a partition chain")
        return 1
    k, i, name, successor = first_stage
    ended = set_pin(partition, successor, "SCD", as_net(pin_net(partition, name, "SCD")))
    last_q = re.search(r"assign scan_out\[0\] = (\\\S+ |\S+);", ended)
    if not last_q:
        raise SystemExit("bad_inputs: scan_out[0] is not assigned from a flop's net")
    ended = set_pin(ended, name, "SCD", as_net(last_q.group(1).strip()))
    ended = ended.replace(last_q.group(0), f"assign scan_out[0] = {as_net(pin_net(ended, name, 'Q'))};")
    ended = write("partition_first_stage_end.v", ended)
    cases.append((f"partition chain 0 ending on {name}, check", check + [ended, args.partition_chains], False,
                  ["FAIL chain ends"]))

    # Shift slots against the chain order: u_part3 in slot 0 and u_part0 in slot 3, u_part2 and
    # u_part1 swapped as well, so that each segment shifts after the one that feeds it
    reversed_slots = top
    for first, second in (("u_scan_clocking.u_gate_part0.u_icg", "u_scan_clocking.u_gate_part3.u_icg"),
                          ("u_scan_clocking.u_gate_part1.u_icg", "u_scan_clocking.u_gate_part2.u_icg")):
        first_enable = pin_net(reversed_slots, first, "GATE")
        second_enable = pin_net(reversed_slots, second, "GATE")
        reversed_slots = set_pin(reversed_slots, first, "GATE", as_net(second_enable))
        reversed_slots = set_pin(reversed_slots, second, "GATE", as_net(first_enable))
    reversed_slots = write("top_slots_against_chain.v", reversed_slots)
    cases.append(("top with shift slots against the chain order, simulation",
                  simulate + [reversed_slots, definitions] + simulate_top +
                  ["--work", os.path.join(args.work, "sim_reversed")], False, ["MISMATCH chain"]))

    # Definitions out of order: 64 cells of chain 5 inside u_part2 listed backwards
    lines = good_definitions.split("\n")
    start = lines.index('  ScanChain "chain5" {')
    cells = [i for i in range(start, len(lines)) if lines[i].startswith('      "u_part2/')][:64]
    if len(cells) < 64:
        print("bad_inputs: chain 5 of the definitions has fewer than 64 cells in u_part2")
        return 1
    reordered = list(lines)
    for i, j in zip(cells, reversed(cells)):
        reordered[i] = lines[j]
    reordered = write("top_definitions_reordered.stil", "\n".join(reordered))
    cases.append(("top definitions with 64 cells of chain 5 reversed, check",
                  check + [args.top_netlist, args.top_chains] + with_partition + ["--definitions", reordered],
                  False, ["FAIL definitions chain 5"]))
    cases.append(("top definitions with 64 cells of chain 5 reversed, simulation",
                  simulate + [args.top_netlist, reordered] + simulate_top +
                  ["--work", os.path.join(args.work, "sim_reordered")], False, ["MISMATCH chain 5"]))

    # Definitions whose shift strobes scan_out in the second slot, after the top's segment has moved:
    # the simulation must follow the procedure as written and see every bit one shift early
    shift_at = good_definitions.index("    Shift {")
    late = good_definitions[shift_at:].replace('V { "_so" = \\r8 X; "clk" = P; }', 'V { "_so" = \\r8 #; "clk" = P; }', 1)
    late = late.replace('V { "_si" = \\r8 #; "_so" = \\r8 #; "clk" = P; }', 'V { "_si" = \\r8 #; "_so" = \\r8 X; "clk" = P; }', 1)
    if late == good_definitions[shift_at:]:
        print("bad_inputs: the shift of the definitions has no scan-out strobe to move")
        return 1
    late = write("top_definitions_late_strobe.stil", good_definitions[:shift_at] + late)
    cases.append(("top definitions strobing scan_out after the top's shift edge, simulation",
                  simulate + [args.top_netlist, late] + simulate_top +
                  ["--work", os.path.join(args.work, "sim_late_strobe")], False, ["MISMATCH chain"]))

    missed = 0
    for label, command, should_pass, expected in cases:
        status, output = run(command)
        lines = output.splitlines()
        found = all(any(line.startswith(item) for line in lines) for item in expected)
        if should_pass:
            good = status == 0
        else:
            good = status != 0 and found
        missed += not good
        shown = [line for line in lines if any(line.startswith(item) for item in expected)][:2]
        verdict = ("passes" if status == 0 else "fails") + (": " + " | ".join(shown) if shown else "")
        print(f"{'ok' if good else 'WRONG'} {label}: {verdict}")
        with open(os.path.join(args.work, re.sub(r"\W+", "_", label).strip("_") + ".log"), "w") as log:
            log.write(output)
    print("bad inputs:", "every bad input failed, every good one passed" if not missed else f"{missed} cases wrong")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
