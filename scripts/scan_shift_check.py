#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CHAINS = 17
CORE_CHAINS = 16


class CheckError(Exception):
    pass


def read_chain_report(path):
    lengths = {}
    clocks = {}
    stages = {}
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["chain", "clock", "region"]:
            section = "summary"
            continue
        if words == ["chain", "stage", "flop"]:
            section = "order"
            continue
        if section == "summary" and len(words) == 7 and words[0].isdigit() and words[3].isdigit():
            chain = int(words[0])
            if chain in lengths:
                raise CheckError(f"{path}:{number}: chain {chain} listed twice")
            lengths[chain] = int(words[3])
            clocks[chain] = words[1]
        elif section == "order" and len(words) == 3 and words[0].isdigit() and words[1].isdigit():
            stages[int(words[0])] = stages.get(int(words[0]), 0) + 1
        else:
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(lengths)} listed, 0 to {CHAINS - 1} expected")
    for chain in range(CHAINS):
        expected_clock = "cfg_clk" if chain == CORE_CHAINS else "core_clk"
        if clocks[chain] != expected_clock:
            raise CheckError(f"{path}: chain {chain} is on {clocks[chain]}, not {expected_clock}")
        if lengths[chain] < 1:
            raise CheckError(f"{path}: chain {chain} is empty")
        if stages and stages.get(chain, 0) != lengths[chain]:
            raise CheckError(f"{path}: chain {chain} has {stages.get(chain, 0)} stages listed for length {lengths[chain]}")
    return lengths


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_top_ports(netlist, top):
    text = strip_comments(Path(netlist).read_text())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise CheckError(f"{netlist}: no module {top}")
    body = match.group(1)
    ports = {}
    for statement in body.split(";"):
        words = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", words, flags=re.S)
        if not declaration:
            continue
        direction = declaration.group(1)
        width = 1
        if declaration.group(2):
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
        for name in declaration.group(5).split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise CheckError(f"{netlist}: port declaration not understood: {words}")
            ports[name] = (direction, width)
    for name, width in (("scan_en", 1), ("scan_in", CHAINS), ("scan_out", CHAINS), ("core_clk", 1), ("cfg_clk", 1)):
        if name not in ports or ports[name][1] != width:
            raise CheckError(f"{netlist}: {top} has no port {name} of width {width}")
    return ports


def write_cell_models(cells, work):
    models = []
    sources = sorted(cells.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [cells / "empty.v"]
    if len(sources) < 6 or not all(path.is_file() for path in sources):
        raise CheckError(f"{cells}: the kit's cell models are missing")
    for source in sources:
        text = source.read_text()
        # a flop's output gets 10 ps so that zero-delay clocks cannot race the data of the next stage
        text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)", r"buf #0.01 (\1, \2)", text)
        for vt in ("R", "L"):
            target = work / f"{source.stem}_{vt}.v"
            target.write_text(text if vt == "R" else re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
            models.append(target)
    return models


def write_bench(path, top, ports, lengths, cycles, seed):
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    lines.append(f"  localparam int CYCLES = {cycles};")
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  logic [CYCLES-1:0] pattern [{CHAINS}];")
    lines.append(f"  int length [{CHAINS}];")
    lines.append(f"  int errors [{CHAINS}];")
    lines.append("  initial begin")
    for chain in range(CHAINS):
        # every chain starts with 0110 1001 and goes on with its own bits, so that swapped chains show
        bits = [0, 1, 1, 0, 1, 0, 0, 1] + [generator.randint(0, 1) for _ in range(cycles - 8)]
        literal = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    pattern[{chain}] = {cycles}'b{literal};")
        lines.append(f"    length[{chain}] = {lengths[chain]};")
        lines.append(f"    errors[{chain}] = 0;")
    for name, (direction, width) in ports.items():
        if direction != "input" or name in ("scan_in",):
            continue
        value = "1'b1" if name in ("scan_en", "core_rst_n", "cfg_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {CHAINS}; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      #4;",
        f"      for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "        if (cycle == length[chain] - 1 && scan_out[chain] !== 1'bx) begin",
        "          if (errors[chain] < 3)",
        "            $display(\"scan_shift: chain %0d is shorter than %0d: scan_out is %b after %0d edges\", chain, length[chain], scan_out[chain], cycle);",
        "          errors[chain]++;",
        "        end",
        "        if (cycle >= length[chain] && scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ length[chain][0])) begin",
        "          if (errors[chain] < 3)",
        "            $display(\"scan_shift: chain %0d edge %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain], pattern[chain][cycle - length[chain]] ^ length[chain][0]);",
        "          errors[chain]++;",
        "        end",
        "      end",
        "      #1 core_clk = 1'b1; cfg_clk = 1'b1;",
        "      #5 core_clk = 1'b0; cfg_clk = 1'b0;",
        "    end",
        "    begin",
        "      int failed;",
        "      failed = 0;",
        f"      for (int chain = 0; chain < {CHAINS}; chain++) begin",
        "        $display(\"scan_shift: chain %0d length %0d: %0d errors\", chain, length[chain], errors[chain]);",
        "        if (errors[chain] != 0)",
        "          failed++;",
        "      end",
        "      if (failed != 0)",
        "        $error(\"scan_shift: %0d chains fail\", failed);",
        "      else",
        "        $display(\"scan_shift: all chains pass\");",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", help="stitched gate netlist (Verilog)")
    parser.add_argument("--chains", required=True, help="chain report written by the stitching step")
    parser.add_argument("--work", required=True, help="folder for the bench, the model copies and the log")
    parser.add_argument("--top", default="mcs_top")
    parser.add_argument("--cells", help="the kit's cell models, default under FLOW_HOME")
    parser.add_argument("--macro-model", action="append", help="model of a macro, default the kit's fakeram7 models")
    parser.add_argument("--extra-cycles", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", default=os.environ.get("SCAN_SHIFT_SIMULATE"),
                        help="command that compiles and runs the bench, with {top} and {files} (a file list) "
                             "in it; default $SCAN_SHIFT_SIMULATE")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not arguments.cells and not flow_home:
            raise CheckError("FLOW_HOME is not set and --cells is not given")
        platform = Path(flow_home or "") / "platforms" / "asap7"
        cells = Path(arguments.cells) if arguments.cells else platform / "verilog" / "stdcell"
        macros = [Path(path) for path in arguments.macro_model] if arguments.macro_model else \
            [platform / "verilog" / "fakeram7_256x34.v", platform / "verilog" / "fakeram7_256x32.v",
             platform / "verilog" / "fakeram7_256x256.v"]
        for path in [Path(arguments.netlist), Path(arguments.chains)] + macros:
            if not path.is_file():
                raise CheckError(f"{path}: no such file")
        if not arguments.simulate:
            raise CheckError("no simulator command: give --simulate or set SCAN_SHIFT_SIMULATE")
        if "{files}" not in arguments.simulate or "{top}" not in arguments.simulate:
            raise CheckError("the simulator command needs {top} and {files}")
        simulator = shlex.split(arguments.simulate)[0]
        if shutil.which(simulator) is None:
            raise CheckError(f"simulator {simulator} not found")

        lengths = read_chain_report(arguments.chains)
        ports = read_top_ports(arguments.netlist, arguments.top)
        work = Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        models = write_cell_models(cells, work)
        cycles = max(lengths.values()) + arguments.extra_cycles
        bench = work / "scan_shift_bench.sv"
        write_bench(bench, arguments.top, ports, lengths, cycles, arguments.seed)

        file_list = work / "scan_shift_files.f"
        sources = [bench, Path(arguments.netlist).resolve()] + models + [path.resolve() for path in macros]
        file_list.write_text("".join(f"{path}\n" for path in sources))
        command = [word.replace("{top}", "scan_shift_bench").replace("{files}", str(file_list))
                   for word in shlex.split(arguments.simulate)]
        log_path = work / "scan_shift.log"
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=arguments.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran out of time after {arguments.timeout} s")
        log_path.write_text(result.stdout)
    except CheckError as error:
        print(f"scan_shift_check: cannot run: {error}", file=sys.stderr)
        return 2

    chain_lines = {}
    for line in result.stdout.splitlines():
        match = re.search(r"scan_shift: chain (\d+) length (\d+): (\d+) errors", line)
        if match:
            chain_lines[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        if "scan_shift:" in line:
            print(line[line.index("scan_shift:"):])
    finished = "scan_shift: all chains pass" in result.stdout
    if sorted(chain_lines) != list(range(CHAINS)):
        print(f"scan_shift_check: the simulation ended without a result for every chain (exit {result.returncode}); see {log_path}",
              file=sys.stderr)
        return 2
    failed = [chain for chain, (_, errors) in chain_lines.items() if errors]
    if failed or not finished or result.returncode != 0:
        print(f"scan_shift_check: FAIL: chains {failed} (exit {result.returncode}); see {log_path}")
        return 1
    print(f"scan_shift_check: PASS: {CHAINS} chains, {sum(lengths.values())} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
