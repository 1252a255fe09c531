#!/usr/bin/env python3
"""Sequential equivalence of a mutant against the released RTL, as a Yosys miter proved in ABC.

Exit 0: proved equivalent. Exit 1: a difference was found. Exit 2: undecided, or the
run could not be built.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# scorr merges the flops that the mutant leaves alone. The base case is BMC
# over as many cycles as the deepest induction step.
MERGE = "read_aiger {aig}; strash; &get; &scorr -c -C 5000; &put; orpos; print_stats; "
INDUCTION = MERGE + "bmc3 -F {frames} -v; ind -F {frames} -v"
COMBINATIONAL = MERGE + "iprove -v"
TRACE = r"Output \d+ of miter .* was asserted in frame"

# Data registers of both sides, and the gold signals that the miter reads
# besides the ports
DATA = ["w:read_digits", "w:iteration*u_detector.running_*", "w:iteration*u_detector.window_excess",
        "w:iteration*u_iteration.peak_found", "w:iteration*u_iteration.peak_position",
        "w:iteration*u_iteration.peak_excess", "w:iteration*u_iteration.kernel_load",
        "w:iteration*u_iteration.window_end", "w:iteration*u_pulse.tap", "w:iteration*u_pulse.partial_sum*",
        "w:iteration*u_pulse.partial_carry*", "w:iteration*u_pulse.low_carry", "w:iteration*u_pulse.product",
        "w:iteration*u_pulse.land", "w:iteration*u_pulse.busy", "w:iteration*u_pulse.step", "w:iteration*u_pulse.peak_first",
        "w:iteration*u_pulse.peak_offset", "w:iteration*u_delay.word", "w:stage_data", "w:u_requantizer.code",
        "w:u_requantizer.clip", "w:u_requantizer.word_clips"]
INSIDE = ["w:u_readout.read_active", "w:read_address", "w:u_readout.fetch_valid", "w:u_readout.fetch_first",
          "w:read_valid", "w:read_first", "w:u_multiplier.valid_pipe", "w:u_multiplier.first_pipe",
          "w:iteration*u_delay.valid", "w:iteration*u_delay.first", "w:stage_valid", "w:stage_first",
          "w:iteration*u_detector.index", "w:u_requantizer.next_index", "w:u_requantizer.code_keep",
          "w:u_requantizer.code_first", "w:u_requantizer.code_last", "w:u_requantizer.count_add",
          "w:u_requantizer.count_first", "w:u_requantizer.count_last", "w:u_writer.bank_state*",
          "w:u_writer.word_count", "w:u_writer.write_turn", "w:u_writer.writing", "w:u_readout.read_bank"] + DATA
GATE_INSIDE = ["w:u_requantizer.next_index"] + DATA


def fail_setup(message):
    print("UNDECIDED setup: %s" % message)
    sys.exit(2)


def run(command, log, timeout=None, stop=None):
    """The command's exit code, or None on a time-out. With stop, a line of the
    log that matches it ends the command early, as a finished run."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)
        begin = time.time()
        while process.poll() is None:
            if timeout is not None and time.time() - begin > timeout:
                process.kill()
                process.wait()
                return None
            if stop is not None:
                with open(log) as reader:
                    if re.search(stop, reader.read(), re.M):
                        process.kill()
                        process.wait()
                        return 0
            time.sleep(1)
    return process.returncode


def yosys(script, log):
    path = log[:-4] + ".ys"
    with open(path, "w") as handle:
        handle.write(script)
    if run(["yosys", "-q", "-l", log, "-s", path], log + ".out") != 0:
        fail_setup("yosys failed, see %s" % log)


def side(name, rtl, files, top, cuts, work):
    """One flattened side of the miter, clock gates turned into enables and
    the cut registers turned into inputs."""
    sources = " ".join(os.path.join(rtl, os.path.basename(path)) for path in files)
    raw = os.path.join(work, name + "_raw.json")
    yosys("read_verilog -lib %s/stubs.v\n"
          "read_slang %s --top %s\n"
          "hierarchy -top %s\n"
          "proc\n"
          "memory\n"
          "setundef -zero -init\n"
          "flatten\n"
          "opt_clean\n"
          "chformal -remove\n"
          "write_json %s\n" % (HERE, sources, top, top, raw),
          os.path.join(work, name + "_read.log"))
    gated = os.path.join(work, name + ".json")
    if run([sys.executable, os.path.join(HERE, "clock_gates.py"), raw, gated, top],
           os.path.join(work, name + "_clock_gates.log")) != 0:
        fail_setup("clock gates of %s, see %s_clock_gates.log" % (name, name))
    if not cuts:
        return gated
    cut = os.path.join(work, name + "_cut.json")
    if run([sys.executable, os.path.join(HERE, "cut_registers.py"), gated, cut, top] + cuts,
           os.path.join(work, name + "_cut.log")) != 0:
        fail_setup("cut of %s, see %s_cut.log" % (name, name))
    return cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", help="mutant as a patch of rtl/")
    parser.add_argument("--identical", action="store_true", help="both sides are the released RTL")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--miter", required=True, help="wrapper module that compares the two sides")
    parser.add_argument("--define", action="append", default=[], help="define for the wrapper")
    parser.add_argument("--inside", action="append", default=[],
                        help="more signals of both sides that the wrapper reads, as Yosys selections")
    parser.add_argument("--cut", action="append", default=[],
                        help="flop output net that both sides take from the wrapper instead")
    parser.add_argument("--frames", type=int, default=24, help="deepest induction step and BMC depth")
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of the proof")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    with open("designs/cfr_lane.json") as handle:
        design = json.load(handle)
    files = design["files"]
    top = design["top"]

    # Work folder with the mutant's copy of the RTL
    work = os.path.abspath(arguments.out)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "gate"))
    shutil.copytree("rtl", os.path.join(work, "gate", "rtl"))
    if arguments.identical == bool(arguments.patch):
        fail_setup("give either --patch or --identical")
    changed = []
    if arguments.patch:
        if run(["patch", "-s", "-p1", "-d", os.path.join(work, "gate"), "-i", os.path.abspath(arguments.patch)],
               os.path.join(work, "patch.log")) != 0:
            fail_setup("%s does not apply to rtl/" % arguments.patch)
        changed = [path for path in sorted(os.listdir("rtl"))
                   if open(os.path.join("rtl", path)).read() != open(os.path.join(work, "gate", "rtl", path)).read()]
        if not changed:
            fail_setup("%s changes nothing" % arguments.patch)

    started = time.time()
    gold = side("gold", "rtl", files, top, arguments.cut, work)
    gate = side("gate", os.path.join(work, "gate", "rtl"), files, top, arguments.cut, work)

    # Miter. Macro pins become ports: their outputs are inputs that both sides
    # share, and their inputs are compared. The wrapper is read by slang,
    # which needs both sides as source.
    steps = []
    for name, path in (("gold", gold), ("gate", gate)):
        steps += ["read_json %s" % path, "hierarchy -top %s" % top, "expose -evert t:fakeram*",
                  "expose %s" % " ".join((INSIDE if name == "gold" else GATE_INSIDE) + arguments.inside),
                  "rename %s %s_%s" % (top, top, name), "hierarchy -top %s_%s" % (top, name),
                  "design -stash %s" % name]
    defines = "".join(" -D %s" % define for define in arguments.define)
    wrapper = os.path.splitext(os.path.basename(arguments.miter))[0]
    steps += ["design -copy-from gold -as %s_gold %s_gold" % (top, top),
              "design -copy-from gate -as %s_gate %s_gate" % (top, top),
              "write_verilog -noattr %s/sides.v" % work,
              "design -reset",
              "read_slang%s %s/sides.v %s --top %s" % (defines, work, os.path.abspath(arguments.miter), wrapper),
              "hierarchy -top %s" % wrapper,
              "proc",
              "flatten"]
    steps += [# Every flop starts at 0, as in the sign-off's own proofs, and Yosys's
              # x for a branch that the RTL leaves unassigned is 0 on both sides.
              # This must come before any optimization, which would otherwise
              # take an x as whatever value suits it.
              "setundef -zero -init",
              "opt -fast",
              "tee -o %s/miter_stat.txt stat" % work,
              "write_rtlil %s/miter.il" % work,
              "techmap",
              "opt -fast -nodffe -nosdff",
              "dffunmap",
              "aigmap",
              "opt_clean",
              "setundef -init -zero",
              "write_aiger -zinit -map %s/miter.map %s/miter.aig" % (work, work)]
    yosys("\n".join(steps) + "\n", os.path.join(work, "miter.log"))

    # Every flop must be clocked by one clock after the clock gates are gone
    with open(os.path.join(work, "miter.il")) as handle:
        clocks = set(re.findall(r"connect \\CLK (\S+)", handle.read()))
    if len(clocks) != 1:
        fail_setup("the miter's flops take %d clocks: %s" % (len(clocks), " ".join(sorted(clocks))))
    with open(os.path.join(work, "miter_stat.txt")) as handle:
        if re.search(r"memories|\$(mem|dlatch|adff|aldff|assert|assume)", handle.read()):
            fail_setup("the miter keeps a memory, latch, asynchronous flop or formal cell")

    # Proof
    aig = os.path.join(work, "miter.aig")
    command = INDUCTION.format(aig=aig, frames=arguments.frames)
    log = os.path.join(work, "engine.log")
    with open(os.path.join(work, "engine.cmd"), "w") as handle:
        handle.write("yosys-abc -c '%s'\n" % command)
    # A trace from the start settles it, so the inductive step is not waited for
    status = run(["stdbuf", "-oL", "yosys-abc", "-c", command], log, timeout=arguments.seconds, stop=TRACE)
    text = open(log).read() if status is not None else ""
    method = "induction"
    proved = re.search(r"^Networks are equivalent", text, re.M)

    # When scorr leaves no flop the miter is combinational, which the
    # sequential engines refuse, and a SAT call settles it
    if "The network is combinational" in text:
        command = COMBINATIONAL.format(aig=aig)
        with open(os.path.join(work, "engine.cmd"), "a") as handle:
            handle.write("yosys-abc -c '%s'\n" % command)
        log += ".combinational"
        status = run(["stdbuf", "-oL", "yosys-abc", "-c", command], log, timeout=arguments.seconds)
        text = open(log).read() if status is not None else ""
        method = "signal correspondence"
        proved = re.search(r"^UNSATISFIABLE", text, re.M)

    # A trace from the start outweighs any inductive step
    elapsed = time.time() - started
    patch = os.path.relpath(arguments.patch) if arguments.patch else "released RTL twice"
    if status is None:
        verdict, code = "UNDECIDED (time-out)", 2
    elif re.search(TRACE + "|^SATISFIABLE", text, re.M):
        verdict, code = "NOT EQUIVALENT", 1
    elif proved:
        verdict, code = "EQUIVALENT", 0
    else:
        verdict, code = "UNDECIDED", 2
    print("%s %s: %s on %s by %s in %.0f s (%s)" % (verdict, patch, ", ".join(changed) or "no change", top,
                                                  method, elapsed, log))
    sys.exit(code)


if __name__ == "__main__":
    main()
