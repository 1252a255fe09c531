#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist through every chain, in Icarus Verilog."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACROS = ["fakeram_256x64", "fakeram7_256x32"]
FLAVOURS = ["L", "SL"]
LANE_CHAINS = 16
# Every flop must sit in a chain, so a plain flop counts against the reports
FLOP_CELLS = r"(?:SDF|DFF)\w+"
PLAIN_FLOP_CELLS = r"DFF\w+"
HALF_PERIOD_NS = 5.0
# Every flop model gets 50 ps from clock to QN. The kit models have no delay
# at all, and without one a flop deep in the clock tree could take the new
# value of a flop nearer the root in the same edge.
FLOP_DELAY_NS = 0.05


class SetupError(Exception):
    pass


class CheckResults:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, ok, line):
        print(("PASS " if ok else "FAIL ") + line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_text(path, what):
    if not os.path.isfile(path):
        raise SetupError(f"{what} {path} does not exist")
    with open(path) as handle:
        return handle.read()


def read_report(path):
    """Chain number and flop count of every line of a stitching report."""
    lines = read_text(path, "stitching report").splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise SetupError(f"{path} has no header line of a stitching report")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5 or not fields[0].isdigit() or not fields[1].isdigit():
            raise SetupError(f"{path} line {number} is not a chain line: {line.strip()}")
        chain = int(fields[0])
        if chain in chains:
            raise SetupError(f"{path} lists chain {chain} twice")
        chains[chain] = int(fields[1])
    if not chains:
        raise SetupError(f"{path} lists no chain")
    return chains


def module_body(text, name, path):
    match = re.search(r"^module\s+" + re.escape(name) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SetupError(f"{path} holds no module {name}")
    return match.group(1)


def module_ports(body):
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def count_instances(body, cell_pattern):
    return len(re.findall(r"^\s*" + cell_pattern + r"\s+\S", body, re.M))


def expected_chains(args, results):
    """Length of the chain behind every scan port, from the stitching reports."""
    netlist = read_text(args.netlist, "netlist")
    body = module_body(netlist, args.level, args.netlist)
    ports = module_ports(body)
    flops = count_instances(body, FLOP_CELLS)
    plain = count_instances(body, PLAIN_FLOP_CELLS)

    if args.level == "cfr_lane":
        lengths = read_report(args.report)
        sources = [args.netlist]
    else:
        lane_netlist = read_text(args.lane_netlist, "lane netlist")
        lane_body = module_body(lane_netlist, "cfr_lane", args.lane_netlist)
        lanes = sorted(int(index) for index in re.findall(r"^\s*cfr_lane\s+\\?u_lane(\d+)\b", body, re.M))
        if lanes != list(range(len(lanes))) or not lanes:
            raise SetupError(f"{args.netlist} places the lanes {lanes}, not u_lane0 upwards")
        if count_instances(body, "cfr_lane") != len(lanes):
            raise SetupError(f"{args.netlist} places a cfr_lane under another name")
        lane_lengths = read_report(args.lane_report)
        if sorted(lane_lengths) != list(range(LANE_CHAINS)):
            raise SetupError(f"{args.lane_report} lists chains {sorted(lane_lengths)}, not 0 to {LANE_CHAINS - 1}")
        lane_flops = count_instances(lane_body, FLOP_CELLS)
        lane_plain = count_instances(lane_body, PLAIN_FLOP_CELLS)
        results.record(sum(lane_lengths.values()) == lane_flops,
                       f"lane flop count: the lane report holds {sum(lane_lengths.values())}, "
                       f"{args.lane_netlist} has {lane_flops} flops, {lane_plain} of them without scan")
        flops += len(lanes) * lane_flops
        plain += len(lanes) * lane_plain
        lengths = {}
        for lane in lanes:
            for chain, length in lane_lengths.items():
                lengths[LANE_CHAINS * lane + chain] = length
        # The top's own chains follow the lanes', whether or not its report counts from 0
        first_own = LANE_CHAINS * len(lanes)
        for chain, length in read_report(args.report).items():
            port = chain if chain >= first_own else first_own + chain
            if port in lengths:
                raise SetupError(f"{args.report} chain {chain} lands on scan port {port}, which a lane holds")
            lengths[port] = length
        sources = [args.netlist, args.lane_netlist]

    widths = {name: width for direction, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "clk"):
        if name not in widths:
            raise SetupError(f"{args.level} in {args.netlist} has no port {name}")
    if widths["scan_in"] != widths["scan_out"]:
        raise SetupError(f"scan_in has {widths['scan_in']} bits and scan_out {widths['scan_out']}")
    ok = sorted(lengths) == list(range(widths["scan_in"]))
    results.record(ok, f"chain ports: the reports give {len(lengths)} chains for {widths['scan_in']} scan_in bits")
    lengths = {port: length for port, length in lengths.items() if port < widths["scan_in"]}
    if not lengths:
        raise SetupError("no reported chain lands on a scan port")
    total = sum(lengths.values())
    results.record(total == flops, f"flop count: the reported chains hold {total}, "
                   f"the netlist has {flops} flops, {plain} of them without scan")
    return ports, lengths, sources, widths["scan_in"]


def check_icarus():
    # Icarus 12 leaves the models' delayed clock undriven, so no flop would shift
    try:
        banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    except OSError:
        raise SetupError("iverilog is not on PATH")
    match = re.search(r"Icarus Verilog version (\d+)\.", banner)
    if not match or int(match.group(1)) < 13:
        raise SetupError("Icarus Verilog 13 or later is not first on PATH")


def write_models(work):
    """Kit cell models in every flavour the netlists use, and the SRAM models."""
    cell_dir = os.path.join(PLATFORM, "verilog", "stdcell")
    text = "".join(read_text(os.path.join(cell_dir, name), "cell model") + "\n" for name in CELL_FILES)
    text, delayed = re.subn(r"buf \(QN, int_fwire_IQN\);", f"buf #({FLOP_DELAY_NS}) (QN, int_fwire_IQN);", text)
    if delayed < 8 or not re.search(r"^module SDFHx1_ASAP7_75t_R\b", text, re.M):
        raise SetupError(f"the cell models in {cell_dir} no longer have the flop output this script delays")
    files = []
    for flavour in ["R"] + FLAVOURS:
        path = os.path.join(work, f"cells_{flavour}.v")
        with open(path, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)

    # Icarus cannot parse the SRAM models' specify blocks
    for macro in MACROS:
        model = read_text(os.path.join(PLATFORM, "verilog", macro + ".v"), "SRAM model")
        model, removed = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", model, flags=re.S | re.M)
        if removed != 1:
            raise SetupError(f"the {macro} model no longer has one specify block")
        path = os.path.join(work, macro + ".v")
        with open(path, "w") as handle:
            handle.write(model)
        files.append(path)
    return files


def write_bench(work, level, ports, width, cycles, pattern_path):
    clocks = [name for _, name, _ in ports if name in ("clk", "ring_clk")]
    held_high = ("scan_en", "rst_n", "ring_rst_n")
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam realtime HALF_PERIOD = {HALF_PERIOD_NS};")
    lines.append("")
    for direction, name, bits in ports:
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        else:
            value = "'1" if name in held_high else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
    lines.append(f"  logic [{width - 1}:0] pattern [CYCLES];")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  // scan_out is sampled at each falling edge, before the next bit goes in")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_path}", pattern);')
    lines.append("    #HALF_PERIOD;")
    lines.append("    for (int n = 0; n < CYCLES; n++) begin")
    lines.append('      $display("OUT %b", scan_out);')
    lines.append("      scan_in = pattern[n];")
    lines.append("      #HALF_PERIOD;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #HALF_PERIOD;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines.append("    end")
    lines.append('    $display("OUT %b", scan_out);')
    lines.append('    $display("DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run_step(command, log_path, timeout, what):
    """Runs a tool in its own process group, which a time-out ends whole."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SetupError(f"{what} timed out after {timeout} s, see {log_path}")
    if status != 0:
        # Icarus declines some specify paths of the cell models, which the run ignores
        with open(log_path) as log:
            tail = [line for line in log if "sorry: ifnone" not in line][-20:]
        sys.stdout.write("".join(tail))
        raise SetupError(f"{what} exited {status}, see {log_path}")
    return time.monotonic() - start


def diagnose(observed, known, inputs, cycles):
    """Names the scan_in and flop count that explain a failing scan_out, if any."""
    window = (1 << (cycles + 1)) - 1
    for delay in range(1, cycles - 63):
        mask = known & window & ~((1 << delay) - 1)
        if bin(mask).count("1") < 64:
            break
        for source, bits in inputs.items():
            shifted = bits << delay
            for parity in (0, 1):
                expected = shifted ^ (window if parity else 0)
                if (expected ^ observed) & mask == 0:
                    return f"it carries scan_in[{source}] through {delay} flops"
    return "it matches no scan_in at any delay"


def compare(lengths, pattern, outputs, cycles, results):
    inputs = {port: sum(((pattern[n] >> port) & 1) << n for n in range(cycles)) for port in lengths}
    for port in sorted(lengths):
        length = lengths[port]
        name = f"chain {port} (scan_in[{port}] to scan_out[{port}], {length} flops)"
        observed = 0
        known = 0
        for n, word in enumerate(outputs):
            bit = word[len(word) - 1 - port]
            if bit in "01":
                known |= 1 << n
                observed |= int(bit) << n
        unknown = [n for n in range(length, cycles + 1) if not (known >> n) & 1]
        wrong = [n for n in range(length, cycles + 1)
                 if (known >> n) & 1 and ((observed >> n) & 1) != ((inputs[port] >> (n - length)) & 1) ^ (length & 1)]
        if unknown or wrong:
            problems = []
            if unknown:
                problems.append(f"unknown in {len(unknown)} of {cycles + 1 - length} cycles after the flush "
                                f"from cycle {unknown[0]}")
            if wrong:
                problems.append(f"wrong in {len(wrong)} of {cycles + 1 - length} cycles from cycle {wrong[0]}")
            reason = diagnose(observed, known, inputs, cycles)
            results.record(False, f"{name}: scan_out {' and '.join(problems)}, {reason}")
        else:
            results.record(True, f"{name}: {cycles + 1 - length} bits as shifted in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["cfr_lane", "cfr_top"], required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--report", required=True, help="stitching report of the level")
    parser.add_argument("--lane-netlist", help="routed lane netlist, for the top")
    parser.add_argument("--lane-report", help="lane stitching report, for the top")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    results = CheckResults()
    try:
        if args.level == "cfr_top" and not (args.lane_netlist and args.lane_report):
            raise SetupError("the top needs --lane-netlist and --lane-report")
        os.makedirs(args.work, exist_ok=True)

        ports, lengths, sources, width = expected_chains(args, results)
        longest = max(lengths.values())
        cycles = 2 * longest + 64
        print(f"{len(lengths)} chains of {min(lengths.values())} to {longest} flops, "
              f"{sum(lengths.values())} in all, {cycles} shift cycles")

        # One pseudo-random bit a chain and cycle
        generator = random.Random(args.seed)
        pattern = [generator.getrandbits(width) for _ in range(cycles)]
        pattern_path = os.path.join(args.work, "pattern.mem")
        with open(pattern_path, "w") as handle:
            handle.writelines(format(word, f"0{width}b") + "\n" for word in pattern)

        check_icarus()
        models = write_models(args.work)
        bench = write_bench(args.work, args.level, ports, width, cycles, pattern_path)
        image = os.path.join(args.work, "sim.vvp")
        compile_seconds = run_step(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, bench] + sources + models,
                                   os.path.join(args.work, "compile.log"), args.timeout, "iverilog")
        log_path = os.path.join(args.work, "sim.log")
        run_seconds = run_step(["vvp", "-n", image], log_path, args.timeout, "vvp")
        print(f"compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")

        with open(log_path) as log:
            log_lines = log.read().splitlines()
        outputs = [line.split()[1] for line in log_lines if line.startswith("OUT ")]
        if "DONE" not in log_lines or len(outputs) != cycles + 1 or any(len(word) != width for word in outputs):
            raise SetupError(f"the simulation ended without every sample of scan_out, see {log_path}")
        compare(lengths, pattern, outputs, cycles, results)
    except SetupError as error:
        print(f"FAIL setup: {error}")
        print(f"{results.passed} passed, {results.failed + 1} failed")
        return 2

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
