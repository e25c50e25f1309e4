#!/usr/bin/env python3
"""Scan shift simulation of a stitched level, with a testbench generated from its scan definitions.

The top's chains, cell order, waveforms and procedures all come from its STIL file, so the file that
is handed off is the one simulated. A partition comes from its chain file, on its own gated clock.
The simulator is the command in $SIMULATOR (default tools/scan_sim.sh), called with a file list and
the top module, because the simulator's own options stay in tools/.
"""

import argparse
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil  # noqa: E402
from scan_check import CheckError, bits_of, parse_verilog, read_chain_file  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXTRA_SHIFTS = 128
PASS_LINE = "scan shift simulation: PASS"

# The partition sees its own gated clock in shift: a 5 ns pulse every 40 ns
PARTITION_PROTOCOL = """STIL 1.0;
Signals { %(signals)s }
SignalGroups { "all_inputs" = '%(inputs)s'; "all_outputs" = '%(outputs)s';
  "_si" = '%(scan_in)s'; "_so" = '%(scan_out)s'; }
Timing { WaveformTable "partition_cycle" { Period '40ns'; Waveforms {
  "all_inputs" { 01N { '0ns' D/U/N; } }
  "clk" { P { '0ns' D; '10ns' U; '15ns' D; } }
  "all_outputs" { LHX { '5ns' L/H/X; } } } } }
ScanStructures { %(chains)s }
Procedures {
  "load_unload" { W "partition_cycle"; C { "scan_en" = 1; "clk" = 0; }
    Shift { V { "_si" = \\r%(count)d #; "_so" = \\r%(count)d #; "clk" = P; } } }
  "capture" { W "partition_cycle"; V { "scan_en" = 0; "clk" = P; } } }
MacroDefs { "test_setup" { W "partition_cycle"; V { "all_inputs" = %(setup)s; }
  Loop 4 { V { "clk" = P; } } } }
"""


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def partition_definitions(module, chain_path, work):
    """Definitions of a partition from its chain file, in the same form as the top's."""
    chains = read_chain_file(chain_path)
    inputs = []
    outputs = []
    for port in module.ports:
        (inputs if module.directions[port] == "input" else outputs).extend(bits_of(module, port, None))
    order = sorted(chains)
    text_chains = []
    for k in order:
        chain = chains[k]
        cells = " ".join(f'"{name}"' for name, _ in chain["cells"])
        text_chains.append(f'ScanChain "chain{k}" {{ ScanLength {len(chain["cells"])}; ScanIn "{chain["in"]}"; '
                           f'ScanOut "{chain["out"]}"; ScanCells {cells}; }}')
    held = {"scan_mode": "1", "rst_n": "1"}
    text = PARTITION_PROTOCOL % {
        "signals": " ".join(f'"{name}" In;' for name in inputs) + " " +
                   " ".join(f'"{name}" Out;' for name in outputs),
        "inputs": quoted(inputs), "outputs": quoted(outputs),
        "scan_in": quoted(chains[k]["in"] for k in order), "scan_out": quoted(chains[k]["out"] for k in order),
        "chains": "\n".join(text_chains), "count": len(order),
        "setup": "".join(held.get(name, "0") for name in inputs),
    }
    path = os.path.join(work, "partition.stil")
    with open(path, "w") as handle:
        handle.write(text)
    return stil.read(path)


def escaped(name):
    return f"\\{name} "


def cell_path(cell):
    """Hierarchical reference below the testbench's dut, from a STIL cell name."""
    if "/" in cell:
        instance, inner = cell.split("/", 1)
        if "/" in inner:
            raise CheckError(f"scan cell {cell} lies more than one level down")
        return f"dut.{instance}.{escaped(inner)}"
    return f"dut.{escaped(cell)}"


def signal_reference(name):
    """A STIL signal as a Verilog expression: a port or one bit of a bus port."""
    if "[" in name:
        base, index = name[:-1].split("[")
        return f"{base}[{int(index)}]"
    return name


class Renderer:
    """Turns procedure steps into testbench statements, keeping the wave character of every signal."""

    def __init__(self, definitions, chain_of_signal):
        self.definitions = definitions
        self.chain_of_signal = chain_of_signal
        self.state = {}
        self.pending = set()
        self.table = None
        self.scanning = False

    def events(self, signal, character):
        waves = self.definitions.tables[self.table]["waves"].get(signal, {})
        if character == "#":
            pair = ("0", "1") if self.definitions.signals[signal] == "In" else ("L", "H")
            if any(wave not in waves for wave in pair):
                raise CheckError(f"{signal} takes scan data but has no {pair[0]} and {pair[1]} waveforms")
            low, high = waves[pair[0]], waves[pair[1]]
            if [at for at, _ in low] != [at for at, _ in high]:
                raise CheckError(f"{signal}: the {pair[0]} and {pair[1]} waveforms have different times")
            return [(at, "#") for at, _ in low]
        if character not in waves:
            raise CheckError(f"{signal} has no waveform {character!r} in {self.table}")
        return waves[character]

    def vector(self, assigned):
        if self.table is None:
            raise CheckError("a vector comes before any W statement")
        self.state.update(assigned)
        changed = self.pending | set(assigned)
        self.pending = set()
        timed = []
        for signal, character in self.state.items():
            events = self.events(signal, character)
            output = self.definitions.signals[signal] != "In"
            checked = any(code in "LHT" or (code == "#" and output) for _, code in events)
            if signal not in changed and len(events) == 1 and not checked:
                continue
            reference = signal_reference(signal)
            # scan data only inside a shift: in capture the inputs keep their level and the outputs go
            # unchecked, since the simulation checks the chains and not the logic
            chain = self.chain_of_signal.get(signal) if self.scanning else None
            for at, code in events:
                if code == "#":
                    if chain is None:
                        continue
                    if self.definitions.signals[signal] == "In":
                        timed.append((at, 1, f"{reference} = bits[{chain}];"))
                    else:
                        timed.append((at, 0, f"if (mask[{chain}]) expect_bit({chain}, {reference}, "
                                             f"expected[{chain}], describe({chain}, index, unloading));"))
                elif code in "DUNZ":
                    value = {"D": "1'b0", "U": "1'b1", "N": "1'bx", "Z": "1'bz"}[code]
                    timed.append((at, 1, f"{reference} = {value};"))
                elif code in "LHT":
                    value = {"L": "1'b0", "H": "1'b1", "T": "1'bz"}[code]
                    timed.append((at, 0, f"expect_level({reference}, {value}, \"{signal}\");"))
        lines = []
        now = 0.0
        for at, _, statement in sorted(timed, key=lambda item: (item[0], item[1])):
            if at > now:
                lines.append(f"    #{at - now:g};")
                now = at
            lines.append(f"    {statement}")
        period = self.definitions.tables[self.table]["period"]
        lines.append(f"    #{period - now:g};")
        return lines

    def flush(self):
        """Levels that a C or F statement set at the end of a procedure, applied at once.

        They take effect at the start of the next vector, which is the moment that the task returns.
        """
        lines = []
        for signal in sorted(self.pending):
            if self.definitions.signals[signal] != "In":
                continue
            events = self.events(signal, self.state[signal])
            if len(events) > 1:
                continue
            at, code = events[0]
            if at != 0 or code not in "DUNZ":
                raise CheckError(f"{signal} is set outside a vector to a level that starts at {at:g} ns")
            value = {"D": "1'b0", "U": "1'b1", "N": "1'bx", "Z": "1'bz"}[code]
            lines.append(f"    {signal_reference(signal)} = {value};")
        self.pending = set()
        return lines

    def task(self, steps):
        return self.steps(steps) + self.flush()

    def steps(self, steps):
        lines = []
        for kind, content in steps:
            if kind == "W":
                self.table = content
            elif kind in ("C", "F"):
                self.state.update(content)
                self.pending |= set(content)
            elif kind == "V":
                lines += self.vector(content)
            elif kind == "Loop":
                count, inner = content
                for _ in range(count):
                    lines += self.steps(inner)
            elif kind == "Shift":
                raise CheckError("a Shift outside load_unload")
        return lines


def procedure_tasks(definitions, chain_of_signal):
    """Tasks of the testbench, in the order that it calls them, rendered from the procedures."""
    for name, where in (("test_setup", definitions.macros), ("load_unload", definitions.procedures),
                        ("capture", definitions.procedures)):
        if name not in where:
            raise CheckError(f"the definitions have no {name}")
    load_unload = definitions.procedures["load_unload"]
    shifts = [index for index, (kind, _) in enumerate(load_unload) if kind == "Shift"]
    if len(shifts) != 1:
        raise CheckError("load_unload must hold exactly one Shift")
    before = load_unload[:shifts[0]]
    shift = load_unload[shifts[0]][1]
    if load_unload[shifts[0] + 1:]:
        raise CheckError("load_unload holds statements after its Shift")
    used = {signal for kind, content in shift if kind == "V" for signal, character in content.items()
            if character == "#"}
    missing = sorted(set(chain_of_signal) - used)
    if missing:
        raise CheckError(f"the Shift gives no scan data to {missing[:3]}")

    renderer = Renderer(definitions, chain_of_signal)
    tasks = {"test_setup": renderer.task(definitions.macros["test_setup"]),
             "load_begin": renderer.task(before)}
    tasks["shift"] = shift_task(renderer, shift)

    # One task serves every shift, so a shift must read the same after a shift and after capture
    if shift_task(renderer, shift) != tasks["shift"]:
        raise CheckError("a shift depends on the one before it")
    tasks["capture"] = renderer.task(definitions.procedures["capture"])
    if renderer.task(before) != tasks["load_begin"] or shift_task(renderer, shift) != tasks["shift"]:
        raise CheckError("the unload after capture differs from the first load")
    return tasks


def shift_task(renderer, shift):
    renderer.scanning = True
    lines = renderer.task(shift)
    renderer.scanning = False
    return lines


def port_connections(module):
    lines = []
    inputs = []
    for port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        if module.directions[port] == "input":
            lines.append(f"  logic {width}{port} = '0;")
            inputs.append(port)
        else:
            lines.append(f"  wire {width}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    return lines, inputs, connections


def testbench(level, module, definitions, seed):
    chains = definitions.chains
    count = len(chains)
    paths = []
    for chain in chains:
        if len(chain.cells) != chain.length:
            raise CheckError(f"{chain.name} lists {len(chain.cells)} cells with ScanLength {chain.length}")
        paths.append([cell_path(cell) for cell in chain.cells])
    chain_of_signal = {}
    for k, chain in enumerate(chains):
        for signal, direction in ((chain.scan_in, "In"), (chain.scan_out, "Out")):
            if definitions.signals.get(signal) != direction:
                raise CheckError(f"{chain.name}: {signal} is not a scan {'input' if direction == 'In' else 'output'}")
            chain_of_signal[signal] = k
    tasks = procedure_tasks(definitions, chain_of_signal)

    lengths = [len(cells) for cells in paths]
    longest = max(lengths)
    load_shifts = longest + EXTRA_SHIFTS
    declarations, _, connections = port_connections(module)

    out = []
    emit = out.append
    emit(f"// Scan shift testbench of {level}, generated by scripts/scan_shift_sim.py from its scan definitions")
    emit("`timescale 1ns/10ps")
    emit("module scan_shift_tb;")
    emit(f"  localparam int CHAINS = {count};")
    emit(f"  localparam int MAX_LENGTH = {longest};")
    emit(f"  localparam int LOAD_SHIFTS = {load_shifts};")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    emit("")
    emit("  // Ports")
    out.extend(declarations)
    emit(f"  {level} dut (\n{connections}\n  );")
    emit("")
    emit("  logic pattern [CHAINS][LOAD_SHIFTS];")
    emit("  logic held [CHAINS][MAX_LENGTH];")
    emit("  int errors = 0;")
    emit("  int compared = 0;")
    emit("  int unknown = 0;")
    emit("")
    emit("  // Every scan cell by hierarchical reference")
    emit("  task automatic sample_cells();")
    for k in range(count):
        for i, path in enumerate(paths[k]):
            emit(f"    held[{k}][{i}] = {path}.Q;")
    emit("  endtask")
    emit("")
    emit("  function automatic string cell_name(int k, int i);")
    emit("    case (k)")
    for k in range(count):
        emit(f"      {k}: case (i)")
        for i, cell in enumerate(chains[k].cells):
            emit(f"        {i}: return \"{cell}\";")
        emit("        default: return \"?\";")
        emit("      endcase")
    emit("      default: return \"?\";")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  function automatic string describe(int k, int index, bit unloading);")
    emit("    if (unloading) return {\"unload \", cell_name(k, LENGTH[k] - 1 - index)};")
    emit("    return $sformatf(\"flush bit %0d\", index - LENGTH[k]);")
    emit("  endfunction")
    emit("")
    emit("  task automatic expect_bit(int k, logic seen, logic wanted, string what);")
    emit("    compared++;")
    emit("    if (seen !== wanted) begin")
    emit("      errors++;")
    emit("      if (errors <= 20) $display(\"MISMATCH chain %0d %s: %b, expected %b\", k, what, seen, wanted);")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  task automatic expect_level(logic seen, logic wanted, string what);")
    emit("    compared++;")
    emit("    if (seen !== wanted) begin")
    emit("      errors++;")
    emit("      if (errors <= 20) $display(\"MISMATCH %s: %b, expected %b\", what, seen, wanted);")
    emit("    end")
    emit("  endtask")
    emit("")
    emit("  // Procedures of the scan definitions")
    emit("  task automatic test_setup();")
    out.extend(tasks["test_setup"])
    emit("  endtask")
    emit("")
    emit("  task automatic load_begin();")
    out.extend(tasks["load_begin"])
    emit("  endtask")
    emit("")
    emit("  // One shift of every chain: bits go in at the scan inputs, and the scan outputs are held to")
    emit("  // expected where mask is set")
    emit("  task automatic shift(input logic [CHAINS-1:0] bits, input logic [CHAINS-1:0] expected,")
    emit("                       input logic [CHAINS-1:0] mask, input int index, input bit unloading);")
    out.extend(tasks["shift"])
    emit("  endtask")
    emit("")
    emit("  task automatic capture();")
    out.extend(tasks["capture"])
    emit("  endtask")
    emit("")
    emit(f"  int seed = {seed};")
    emit("")
    emit("  initial begin")
    emit("    void'($urandom(seed));")
    emit("    for (int k = 0; k < CHAINS; k++)")
    emit("      for (int t = 0; t < LOAD_SHIFTS; t++)")
    emit("        pattern[k][t] = (t < 4) ? logic'(t >> 1) : logic'($urandom_range(0, 1));")
    emit("    test_setup();")
    emit("")
    emit("    // Flush and load: scan_out gives each bit back LENGTH shifts after it went in")
    emit("    load_begin();")
    emit("    for (int t = 0; t < LOAD_SHIFTS; t++) begin")
    emit("      logic [CHAINS-1:0] bits;")
    emit("      logic [CHAINS-1:0] expected;")
    emit("      logic [CHAINS-1:0] mask;")
    emit("      for (int k = 0; k < CHAINS; k++) begin")
    emit("        bits[k] = pattern[k][t];")
    emit("        mask[k] = t >= LENGTH[k];")
    emit("        expected[k] = mask[k] ? pattern[k][t - LENGTH[k]] : 1'b0;")
    emit("      end")
    emit("      shift(bits, expected, mask, t, 1'b0);")
    emit("    end")
    emit("")
    emit("    // Loaded state: cell i of chain k holds the bit shifted in LOAD_SHIFTS-1-i shifts ago")
    emit("    sample_cells();")
    emit("    for (int k = 0; k < CHAINS; k++)")
    emit("      for (int i = 0; i < LENGTH[k]; i++)")
    emit("        expect_bit(k, held[k][i], pattern[k][LOAD_SHIFTS - 1 - i], {\"load \", cell_name(k, i)});")
    emit("")
    emit("    // One capture, then the unload from the first shift on")
    emit("    capture();")
    emit("    sample_cells();")
    emit("    for (int k = 0; k < CHAINS; k++)")
    emit("      for (int i = 0; i < LENGTH[k]; i++)")
    emit("        if ($isunknown(held[k][i])) begin")
    emit("          unknown++;")
    emit("          if (unknown <= 3) $display(\"unknown after capture: %s\", cell_name(k, i));")
    emit("        end")
    emit("    load_begin();")
    emit("    for (int u = 0; u < MAX_LENGTH; u++) begin")
    emit("      logic [CHAINS-1:0] expected;")
    emit("      logic [CHAINS-1:0] mask;")
    emit("      for (int k = 0; k < CHAINS; k++) begin")
    emit("        mask[k] = u < LENGTH[k];")
    emit("        expected[k] = mask[k] ? held[k][LENGTH[k] - 1 - u] : 1'b0;")
    emit("      end")
    emit("      shift('0, expected, mask, u, 1'b1);")
    emit("    end")
    emit("")
    emit("    $display(\"chains %0d, longest %0d cells, %0d bits compared, %0d mismatches, %0d unknown after capture\",")
    emit("             CHAINS, MAX_LENGTH, compared, errors, unknown);")
    emit("    if (errors == 0) $display(\"" + PASS_LINE + "\");")
    emit("    else $error(\"scan shift simulation: FAIL, %0d mismatches\", errors);")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")
    return "\n".join(out) + "\n"


def is_stil(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith(("//", "#")):
                return words[0].startswith("STIL")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="stitched netlist of the level")
    parser.add_argument("definitions", help="scan definitions of the top (STIL), or a partition's chain file")
    parser.add_argument("--partition-netlist", help="stitched partition netlist, for a top")
    parser.add_argument("--work", help="folder for the testbench and the run (default: the level's scan folder of the build)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        modules = parse_verilog(args.netlist)
        level = next((name for name in ("dill_cfar", "cfar_partition") if name in modules), None)
        if level is None:
            raise CheckError(f"{args.netlist} holds neither dill_cfar nor cfar_partition")
        work = os.path.abspath(args.work or os.path.join(ROOT, "build", level, "scan", "shift_sim"))
        os.makedirs(work, exist_ok=True)

        sources = [args.netlist]
        if level == "dill_cfar":
            if not is_stil(args.definitions):
                raise CheckError(f"{args.definitions}: the top's scan definitions must be STIL")
            if not args.partition_netlist:
                raise CheckError("a top needs --partition-netlist")
            definitions = stil.read(args.definitions)
            sources.append(args.partition_netlist)
        else:
            definitions = partition_definitions(modules[level], args.definitions, work)
        if not definitions.chains:
            raise CheckError(f"{args.definitions} defines no scan chain")

        bench = os.path.join(work, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(level, modules[level], definitions, args.seed))

        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
        srams = os.path.join(kit, "sg13g2_sram", "verilog")
        files = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
                 os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                 os.path.join(srams, "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
                 os.path.join(srams, "RM_IHPSG13_1P_256x48_c2_bm_bist.v")]
        files += [os.path.abspath(path) for path in sources] + [bench]
        for path in files:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("+define+FUNCTIONAL\n" + "\n".join(files) + "\n")

        simulator = os.environ.get("SIMULATOR", os.path.join(ROOT, "tools", "scan_sim.sh"))
        command = shlex.split(simulator)
        if not command or not (os.path.isfile(command[0]) or "/" not in command[0]):
            raise CheckError(f"no simulator: {simulator} is missing (set SIMULATOR)")
        lengths = ", ".join(str(len(chain.cells)) for chain in definitions.chains)
        print(f"scan shift simulation of {level}: {lengths} cells a chain, testbench {bench}", flush=True)
        log_path = os.path.join(work, "sim.log")
        with open(log_path, "w") as log:
            run = subprocess.run(command + [file_list, "scan_shift_tb"], cwd=work, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True)
            log.write(run.stdout)
        lines = run.stdout.splitlines()
        for line in lines:
            if line.startswith(("MISMATCH", "chains ", "scan shift", "unknown after")) or "rror" in line:
                print(line)
        passed = run.returncode == 0 and PASS_LINE in lines
        if not passed:
            print(f"scan shift simulation: FAIL (exit {run.returncode}, log {log_path})")
        return 0 if passed else 1
    except (CheckError, stil.StilError, OSError, KeyError, ValueError) as error:
        print(f"scan shift simulation: FAIL, could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
