#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build", "flow", "results", "ihp-sg13g2", "hailsham_mf", "base")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = [os.path.join(SRAM_DIR, name) for name in (
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)]
TESTBENCH = os.path.join(ROOT, "tb", "xcheck_tb.sv")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
# Clock-to-output delay of every flop, in ns.
FLOP_DELAY = 0.1
BUILD_SECONDS = 900
RUN_SECONDS = 1200


def fail(message):
    print("XCHECK FAIL: " + message, flush=True)
    sys.exit(1)


def run(command, log_path, seconds, what):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{what} did not finish in {seconds} s (log {log_path})")
        except OSError as error:
            fail(f"{what} could not start: {error}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        sys.stdout.write("".join(text.splitlines(True)[-20:]))
        fail(f"{what} exited with {result.returncode} (log {log_path})")
    return text


def kit_cells():
    # Sequential cells of the kit and the outputs that their clock edge drives.
    flops = {}
    latches = set()
    names = set()
    with open(CELL_MODELS[0]) as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        names.add(name)
        if re.search(r"\bihp_dff\w*\s*\(", body):
            outputs = sorted(set(re.findall(r"\(\s*posedge\s+CLK\s*=>\s*\(\s*(\w+)\s*:", body)))
            if not outputs:
                fail(f"kit model {name} has a flop but no clock-to-output path")
            flops[name] = outputs
        elif re.search(r"\bihp_latch\w*\s*\(", body):
            latches.add(name)
    return names, flops, latches


def read_instances(path):
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    top = False
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*module\s+hailsham_mf\b", line):
                top = True
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances.append((match.group(1), match.group(2)))
    if not top:
        fail(f"{path} holds no module hailsham_mf")
    return instances


def main():
    parser = argparse.ArgumentParser(description="four-state reset and X check of a hailsham_mf netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"),
                        help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "framing"),
                        help="vector files without .blocks.hex, .in.hex, .out.hex")
    parser.add_argument("--block", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gatecheck", "xcheck"))
    args = parser.parse_args()
    started = time.time()

    # INPUTS
    netlist = os.path.abspath(args.netlist)
    case = os.path.abspath(args.case)
    out = os.path.abspath(args.out)
    vectors = [case + suffix for suffix in (".blocks.hex", ".in.hex", ".out.hex")]
    for path in [netlist, TESTBENCH] + CELL_MODELS + SRAM_MODELS + vectors:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    for tool in ["iverilog", "vvp"] + (["openroad"] if netlist.endswith(".odb") else []):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    os.makedirs(out, exist_ok=True)

    # NETLIST FROM A DATABASE
    if netlist.endswith(".odb"):
        written = os.path.join(out, os.path.basename(netlist)[:-4] + ".v")
        script = os.path.join(out, "write_verilog.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{netlist}}}\nwrite_verilog {{{written}}}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
            os.path.join(out, "write_verilog.log"), 600, "openroad write_verilog")
        netlist = written
    print(f"netlist {netlist}")

    # FLOP DELAYS
    # The kit's cells have zero delays, so a flop behind a deeper clock tree or a clock gate
    # would see its data change before its own clock edge. Each flop gets a clock-to-output
    # delay by SDF on the kit model's own path (iverilog -gspecify). The clock tree, the clock
    # gates and all other logic stay at zero delay, so every clock edge reaches every flop in
    # the same time step and no data changes before it. The SRAM models keep their own 1 ns
    # clock-to-output path. Each flop is annotated in its own scope because the SDF reader
    # splits escaped instance names at their dots. Note that the SRAM models take an unknown
    # enable as no access, so an unknown MEN, WEN or REN is not seen by this check.
    names, flops, latches = kit_cells()
    macros = {os.path.basename(path)[:-2] for path in SRAM_MODELS[:3]}
    instances = read_instances(netlist)
    sdf_dir = os.path.join(out, "sdf")
    os.makedirs(sdf_dir, exist_ok=True)
    used = {}
    lines = ["initial begin"]
    for cell, name in instances:
        if cell in flops:
            if cell not in used:
                used[cell] = os.path.join(sdf_dir, cell + ".sdf")
                paths = "".join(f" (IOPATH (posedge CLK) {pin} ({FLOP_DELAY}) ({FLOP_DELAY}))" for pin in flops[cell])
                with open(used[cell], "w") as stream:
                    stream.write(f'(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1ns)\n'
                                 f'(CELL (CELLTYPE "{cell}") (INSTANCE) (DELAY (ABSOLUTE{paths}))))\n')
            scope = name + " " if name.startswith("\\") else name
            lines.append(f'  $sdf_annotate("{used[cell]}", xcheck_tb.dut.{scope});')
        elif cell in latches and cell not in CLOCK_GATES:
            fail(f"{name} is a latch ({cell}), which this check gives no delay")
        elif cell not in names and cell not in macros:
            fail(f"{name} is a {cell}, which is neither a kit cell nor one of the SRAM macros")
    lines.append("end")
    with open(os.path.join(out, "xcheck_annotate.vh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    flop_count = len(lines) - 2
    if flop_count == 0:
        fail(f"{netlist} holds no flops")
    print(f"{len(instances)} instances, {flop_count} flops annotated with {FLOP_DELAY} ns")

    # BUILD
    binary = os.path.join(out, "xcheck.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-gspecify", "-I", out, "-s", "xcheck_tb", "-o", binary,
               TESTBENCH, netlist] + CELL_MODELS + SRAM_MODELS
    build_started = time.time()
    run(command, os.path.join(out, "iverilog.log"), BUILD_SECONDS, "iverilog")
    print(f"built in {time.time() - build_started:.0f} s")

    # SIMULATION
    log_path = os.path.join(out, "xcheck.log")
    text = run(["vvp", "-n", binary, f"+case={case}", f"+block={args.block}"], log_path, RUN_SECONDS, "vvp")
    report = [line for line in text.splitlines() if not line.startswith("VCD")]
    print("\n".join(report[-30:]))
    sdf_problems = [line for line in report if line.startswith("SDF")]
    if sdf_problems:
        fail(f"{len(sdf_problems)} SDF messages, the first: {sdf_problems[0]}")
    if any(line.startswith("XCHECK FAIL") for line in report) or not any(line.startswith("XCHECK PASS") for line in report):
        fail(f"see {log_path}")
    print(f"X check passed in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
