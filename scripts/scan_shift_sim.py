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
CHAINS = 8
SCAN_CELL = "sg13g2_sdf"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_MODELS = [
    "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
TESTBENCH = [os.path.join(ROOT, "tb", "scan_shift_tb.sv"), os.path.join(ROOT, "tb", "scan_clock_gate.v")]
BUILD_SECONDS = 1800
RUN_SECONDS = 600


def fail(message):
    print("SCAN FAIL: " + message, flush=True)
    sys.exit(1)


def run(command, log_path, seconds, what):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail(f"{what} did not finish in {seconds} s (log {log_path})")
        except OSError as error:
            fail(f"{what} could not start: {error}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-20:]
        sys.stdout.write("".join(tail))
        fail(f"{what} exited with {result.returncode} (log {log_path})")


def read_chains(path):
    lengths = [0] * CHAINS
    names = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: cannot read '{text}'")
            chain, position = int(fields[0]), int(fields[1])
            if chain >= CHAINS:
                fail(f"{path}:{number}: chain {chain} is out of range")
            if position != lengths[chain]:
                fail(f"{path}:{number}: chain {chain} position {position} follows position {lengths[chain] - 1}")
            lengths[chain] += 1
            names.append(fields[2].replace("\\", ""))
    for chain, length in enumerate(lengths):
        if length == 0:
            fail(f"{path}: chain {chain} has no flops")
    if len(set(names)) != len(names):
        fail(f"{path}: a flop is listed twice")
    return lengths, names


def read_instances(path):
    # Instance lines of a flat netlist: cell name, instance name, opening parenthesis. Gives the cell of each.
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    top = False
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*module\s+hailsham_mf\b", line):
                top = True
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not top:
        fail(f"{path} holds no module hailsham_mf")
    return instances


def main():
    parser = argparse.ArgumentParser(description="shift every scan chain of a hailsham_mf netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"),
                        help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("chains", nargs="?", help="chain file (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "gatecheck", "scan"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()

    # INPUTS
    netlist = os.path.abspath(args.netlist)
    chains = os.path.abspath(args.chains or os.path.join(os.path.dirname(netlist), "scan_chains.txt"))
    out = os.path.abspath(args.out)
    models = [os.path.join(SRAM_DIR, name) for name in SRAM_MODELS]
    for path in [netlist, chains, CELL_LIB] + models + TESTBENCH:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    tools = ["verilator", "yosys"] + (["openroad"] if netlist.endswith(".odb") else [])
    for tool in tools:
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
    print(f"netlist {netlist}\nchains  {chains}")

    # CHAINS AGAINST THE NETLIST
    lengths, names = read_chains(chains)
    instances = read_instances(netlist)
    missing = [name for name in names if name not in instances]
    if missing:
        fail(f"{len(missing)} flops of {chains} are not in the netlist, the first {missing[0]}")
    # The chain list must hold every scan flop of the netlist, and nothing else.
    scan_flops = sorted(name for name, cell in instances.items() if cell.startswith(SCAN_CELL))
    listed = set(names)
    left_out = [name for name in scan_flops if name not in listed]
    if not scan_flops:
        fail(f"{netlist} holds no scan flop ({SCAN_CELL}*)")
    if left_out:
        fail(f"{len(left_out)} scan flops of the netlist are on no chain of {chains}, the first {left_out[0]}")
    not_scan = [name for name in names if not instances[name].startswith(SCAN_CELL)]
    if not_scan:
        fail(f"{len(not_scan)} instances of {chains} are not scan flops, the first {not_scan[0]}")
    print(f"{len(scan_flops)} scan flops in the netlist, all on the chains")
    print("chain lengths " + " ".join(str(length) for length in lengths))

    # CELL MODELS
    # Cell functions come from the kit's Liberty file, because the kit's Verilog flops do not
    # simulate in Verilator. The clock gate has no function there, so tb/scan_clock_gate.v
    # models it.
    cells = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIB}; write_verilog -noattr {cells}"],
        os.path.join(out, "cells.log"), 300, "yosys read_liberty")

    # BUILD
    # Two-state simulation: every flop starts at a random value and the chains are judged
    # only after they are flushed, so an unknown that reaches scan_out shows as a mismatch.
    binary_dir = os.path.join(out, "obj")
    shutil.rmtree(binary_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/10ps",
               "-DFUNCTIONAL", "--top-module", "scan_shift_tb", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "--Mdir", binary_dir, "-o", "scan_shift_sim"] + TESTBENCH + [cells, netlist] + models
    build_started = time.time()
    run(command, os.path.join(out, "verilator.log"), BUILD_SECONDS, "verilator build")
    print(f"built in {time.time() - build_started:.0f} s")

    # SHIFT
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    log_path = os.path.join(out, "scan_shift.log")
    run([os.path.join(binary_dir, "scan_shift_sim")] + plusargs, log_path, RUN_SECONDS, "shift simulation")
    with open(log_path) as stream:
        text = stream.read()
    report = [line for line in text.splitlines() if line.startswith(("SCAN", "chain "))]
    print("\n".join(report))
    if not any(line.startswith("SCAN PASS") for line in report) or any(line.startswith("SCAN FAIL") for line in report):
        fail(f"see {log_path}")
    print(f"scan shift passed in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
