#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/hailsham_mf/base")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
SRAM_MODELS = os.path.join(PDK, "sg13g2_sram/verilog")
MACROS = ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
CELL_LIBERTY = os.path.join(PLATFORM, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = {name: os.path.join(PDK, f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in MACROS}

# Each run's window is given by two figures that the testbench prints.
RUNS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "one_lane": ("one_lane_start_ns", "one_lane_end_ns"),
    "workload": ("sustained_start_ns", "sustained_end_ns"),
}
WINDOW_FIGURES = ["window_in_beats", "window_out_beats", "window_phase_cycles"]
MIN_ANNOTATED = 0.90
# Clocks of the 16 macros, each with its own enable: in a lane the head and three chains have four
# (A, B and their BIST ports), the four windows two.
MACRO_CLOCK_PINS = 2 * (4 + 3 * 4 + 4 * 2)
SIM_SECONDS = 3600
STA_SECONDS = 3600


class CheckFailed(Exception):
    pass


def run(command, log, cwd=ROOT, env=None, timeout=SIM_SECONDS):
    with open(log + ".cmd", "w") as stream:
        stream.write(" ".join(command) + "\n")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CheckFailed(f"cannot run {command[0]}: {error}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckFailed(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}\n{tail}")
    return text


def need_file(path, what):
    if not os.path.isfile(path):
        raise CheckFailed(f"missing {what}: {path}")
    return path


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as stream:
            hasher.update(stream.read())
    return hasher.hexdigest()


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[0-9.]+)$", text, re.M)}


# CELL MODELS
def write_cell_models(folder):
    # Verilator ignores the kit models' specify blocks, which drive their delayed inputs, so the models are
    # made from the Liberty functions instead. The clock gate has no function there and takes the model in tb/.
    os.makedirs(folder, exist_ok=True)
    raw = os.path.join(folder, "liberty_cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {raw}"],
        os.path.join(folder, "yosys.log"), timeout=600)
    with open(raw) as stream:
        text = stream.read()
    modules = {}
    for block in re.findall(r"^module .*?^endmodule\n", text, re.S | re.M):
        name, ports = re.match(r"module (\w+)\((.*?)\);", block, re.S).groups()
        if name == "sg13g2_slgcp_1":
            continue
        ports = set(re.findall(r"\w+", ports))
        lines = block.splitlines(keepends=True)
        header, body = [], []
        for line in lines[1:-1]:
            declared = re.match(r"\s*(?:input|output|inout|wire|reg)\s+(?:\[[^\]]*\]\s*)?(\w+);", line)
            (header if declared and declared.group(1) in ports else body).append(line)
        # Only the cell pins are traced: internal nodes have no pin for the power analysis to annotate.
        modules[name] = (lines[0] + "".join(header) + "/* verilator tracing_off */\n" + "".join(body)
                         + "/* verilator tracing_on */\n" + lines[-1])
    models = os.path.join(folder, "cells.v")
    with open(models, "w") as stream:
        stream.write("// Made by scripts/power_ratios.py from the kit's typical Liberty.\n")
        stream.write("".join(modules[name] for name in sorted(modules)))
    return models, set(modules) | {"sg13g2_slgcp_1"}


def check_cell_types(netlist, known):
    with open(netlist) as stream:
        used = set(re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", stream.read(), re.M))
    missing = sorted(used - known - set(MACROS))
    if missing:
        raise CheckFailed(f"no simulation model for {', '.join(missing)} in {netlist}")


# SIMULATION
def verilate(folder, top_files, trace, jobs):
    sram = [os.path.join(SRAM_MODELS, f"{name}.v") for name in MACROS]
    sram += [os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
             os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    with open(os.path.join(ROOT, "design.json")) as stream:
        bench = json.load(stream)["bench"]["files"]
    sources = (["tb/scan_clock_gate.v"] + sram + top_files + bench
               + ["tests/hmf_power_clock_probe.sv", "tests/hmf_power_tb.sv"])
    options = ["--timing", "--timescale-override", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "hmf_power_tb", "--output-split", "20000", "--output-split-cfuncs", "2000"]
    config = []
    if trace:
        options += ["--trace-saif", "--trace-underscore"]
        config = ["tests/hmf_power.vlt"]
    binary = os.path.join(folder, "obj", "sim")
    stamp = os.path.join(folder, "inputs.sha")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    inputs = digest([os.path.join(ROOT, path) for path in config + sources], version + " ".join(options))
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == inputs:
        return binary
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = (["verilator"] + options + ["--cc", "--main", "--exe", "--build", "-j", str(jobs),
                                          "--Mdir", os.path.join(folder, "obj"), "-o", "sim"]
               + config + sources)
    run(command, os.path.join(folder, "build.log"), timeout=SIM_SECONDS)
    need_file(binary, "simulator")
    with open(stamp, "w") as stream:
        stream.write(inputs)
    return binary


def simulate(binary, test, log, seed, window=None, saif=None):
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", "+period_ns=8.695"]
    if window:
        command += [f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"]
    if saif:
        command.append(f"+power_saif={saif}")
    text = run(command, log)
    failures = [line for line in text.splitlines() if "BENCH FAIL" in line or "POWER FAIL" in line]
    if failures:
        raise CheckFailed(f"{test}: the testbench failed, see {log}\n" + "\n".join(failures[:5]))
    if window:
        if "POWER WINDOW END" not in text:
            raise CheckFailed(f"{test}: the run stopped before the end of its window, see {log}")
        values = figures(text)
        if values.get("window_errors", -1) != 0:
            raise CheckFailed(f"{test}: the testbench counted errors in the window, see {log}")
    elif "BENCH PASS" not in text:
        raise CheckFailed(f"{test}: no BENCH PASS, see {log}")
    return text


def macro_edges(text):
    edges = {}
    for path, pin, state, rises, falls in re.findall(r"^MACRO_EDGES (\S+(?: \S+)*?) (\w+) ([01]{3}) (\d+) (\d+)$",
                                                     text, re.M):
        macro = re.sub(r"\.probe_.*$", "", path.replace("\\", "").replace(" ", ""))
        edges[(macro, pin, state)] = (int(rises), int(falls))
    return edges


def fix_saif(path, duration_ps):
    # The simulator's SAIF counts time from zero, but it records only from the start of the window.
    fixed = path + ".window"
    with open(path) as source, open(fixed, "w") as target:
        timescale = None
        duration = None
        for line in source:
            if line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+)(ps|ns|fs)\)", line)
                if not match:
                    raise CheckFailed(f"unread SAIF time scale: {line.strip()}")
                scale = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
                timescale = scale
            elif line.startswith("(DURATION"):
                if timescale is None:
                    raise CheckFailed(f"SAIF {path} gives no time scale")
                duration = round(duration_ps / timescale)
                line = f"(DURATION {duration})\n"
            elif "(T1 " in line:
                if duration is None:
                    raise CheckFailed(f"SAIF {path} gives activity before its duration")
                line = re.sub(r"\(T0 \d+\) \(T1 (\d+)\)",
                              lambda match: f"(T0 {duration - int(match.group(1))}) (T1 {match.group(1)})", line)
            target.write(line)
    return fixed


def macro_enables_high(path, macros):
    # {macro: [enable pins that were high at some time in the window]}, over every macro of the netlist
    high = {}
    found = 0
    stack = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None and len(stack) >= 2:
                match = re.match(r"\((\w*MEN) \(T0 \d+\) \(T1 (\d+)\)", text)
                macro = "hmf_power_tb.bench.dut." + stack[-2] if len(stack) == 5 else None
                if match and macro in macros:
                    found += 1
                    if int(match.group(2)) != 0:
                        high.setdefault(stack[-2], []).append(match.group(1))
    if found != MACRO_CLOCK_PINS:
        raise CheckFailed(f"{path}: {found} macro enable pins found, expected {MACRO_CLOCK_PINS}")
    return high


# MACRO ENERGY
def liberty_groups(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise CheckFailed("unbalanced Liberty group")


def power_liberty(folder):
    # Activity propagation does not cross a clock-to-output arc, and the macros have no register that it
    # would restart from, so their read data and the buffers behind it would keep no activity. The power
    # analysis reads copies of the macro views without those arcs: the outputs then start the propagation
    # with the simulated activity. The copies serve this power analysis only, never timing.
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name, source in MACRO_LIBERTY.items():
        with open(need_file(source, "macro Liberty")) as stream:
            text = stream.read()
        pieces = []
        position = 0
        removed = 0
        for bus in re.finditer(r"\bbus\s*\(\s*[AB]_DOUT\s*\)\s*\{", text):
            body = liberty_groups(text, bus.end() - 1)
            while True:
                arc = re.search(r"\btiming\s*\(\s*\)\s*\{", body)
                if not arc:
                    break
                body = body[:arc.start()] + body[arc.end() - 1 + len(liberty_groups(body, arc.end() - 1)):]
                removed += 1
            pieces += [text[position:bus.end() - 1], body]
            position = bus.end() - 1 + len(liberty_groups(text, bus.end() - 1))
        pieces.append(text[position:])
        ports = 1 if "_1P_" in name else 2
        if removed != ports:
            raise CheckFailed(f"{source}: {removed} output arcs found, expected {ports}")
        path = os.path.join(folder, os.path.basename(source))
        with open(path, "w") as stream:
            stream.write("".join(pieces))
        paths.append(path)
    return paths


def clock_energies(liberty):
    # {pin: [(when, rise pJ, fall pJ)]} for every clock pin of a macro
    with open(liberty) as stream:
        text = stream.read()
    if not re.search(r'internal_power\s+unit\s*:\s*"1e-12 \* J/toggle', text):
        raise CheckFailed(f"{liberty}: internal power is not given in pJ a toggle")
    energies = {}
    for match in re.finditer(r"\bpin\s*\(\s*([AB]_(?:BIST_)?CLK)\s*\)\s*\{", text):
        group = liberty_groups(text, match.end() - 1)
        entries = []
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", group):
            body = liberty_groups(group, power.end() - 1)
            when = re.search(r'when\s*:\s*"([^"]*)"', body)
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([0-9.eE+-]+)", body)
            fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([0-9.eE+-]+)", body)
            if not rise or not fall:
                raise CheckFailed(f"{liberty}: pin {match.group(1)} has an internal power table that is not scalar")
            entries.append((when.group(1) if when else "", float(rise.group(1)), float(fall.group(1))))
        energies[match.group(1)] = entries
    if not energies:
        raise CheckFailed(f"{liberty}: no clock pins found")
    return energies


def when_holds(when, pin, state):
    if not when:
        return True
    prefix = pin[:-3]
    values = {prefix + "MEN": state[0], prefix + "WEN": state[1], prefix + "REN": state[2]}
    for name in re.findall(r"[A-Za-z_]\w*", when):
        if name not in values:
            raise CheckFailed(f"macro clock condition {when!r} names {name}, which the probe does not record")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: values[match.group(0)], when)
    expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    return bool(eval(expression, {"__builtins__": {}}))


def macro_clock_energy(edges, kinds, energies):
    total = 0.0
    for (macro, pin, state), (rises, falls) in edges.items():
        entries = energies[kinds[macro]].get(pin)
        if entries is None:
            raise CheckFailed(f"no Liberty energy for {pin} of {macro}")
        for when, rise, fall in entries:
            if when_holds(when, pin, state):
                total += rises * rise + falls * fall
    return total * 1e-12


# POWER ANALYSIS
def analyse(name, saif, setup, folder):
    report = os.path.join(folder, "power")
    env = dict(os.environ, HMF_LIBERTY=" ".join([CELL_LIBERTY] + setup["liberty"]),
               HMF_PARASITICS=setup["parasitics"], HMF_NETLIST=setup["netlist"], HMF_SPEF=setup.get("spef", ""),
               HMF_DB=setup.get("odb", ""), HMF_SAIF=saif, HMF_REPORT=report, PLATFORM_DIR=PLATFORM)
    if setup["parasitics"] == "placement":
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/power_ratios.tcl"]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", "scripts/power_ratios.tcl"]
    text = run(command, os.path.join(folder, "sta.log"), env=env, timeout=STA_SECONDS)
    match = re.search(r"^POWER_NETS (\d+) (\d+)$", text, re.M)
    clocks = re.search(r"^POWER_MACRO_CLOCK_PINS (\d+)$", text, re.M)
    if not match or not clocks:
        raise CheckFailed(f"{name}: the power report is incomplete, see {folder}/sta.log")
    nets, annotated = int(match.group(1)), int(match.group(2))
    if nets == 0 or annotated / nets < MIN_ANNOTATED:
        raise CheckFailed(f"{name}: {annotated} of {nets} nets got activity from the simulation, "
                          f"below {MIN_ANNOTATED:.0%}; the netlist names do not match the SAIF")
    if int(clocks.group(1)) != MACRO_CLOCK_PINS:
        raise CheckFailed(f"{name}: {clocks.group(1)} macro clock pins found, expected {MACRO_CLOCK_PINS}")
    groups = {}
    for suffix in ("", "_no_macro_clock"):
        with open(f"{report}{suffix}.json") as stream:
            data = json.load(stream)
        try:
            groups[suffix] = {group: float(data[group]["total"]) for group in ("Total", "Macro")}
        except (KeyError, TypeError, ValueError):
            raise CheckFailed(f"{name}: unread power groups in {report}{suffix}.json")
    return {
        "nets": nets,
        "annotated": annotated,
        "cells_w": groups[""]["Total"] - groups[""]["Macro"],
        "macro_sta_w": groups[""]["Macro"],
        "macro_other_w": groups["_no_macro_clock"]["Macro"],
    }


# SETUP
def prepare(args, out):
    setup = {"parasitics": args.parasitics}
    if args.parasitics == "placement":
        setup["odb"] = need_file(args.odb or os.path.join(RESULTS, "3_place.odb"), "placed database")
        setup["netlist"] = os.path.join(out, "netlist.v")
        script = os.path.join(out, "write_netlist.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {setup['odb']}\nwrite_verilog {setup['netlist']}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", script], os.path.join(out, "write_netlist.log"))
        setup["source"] = f"{setup['odb']}, placement estimates"
        return setup
    setup["netlist"] = need_file(args.netlist, "netlist")
    if args.parasitics == "none":
        setup["source"] = f"{setup['netlist']}, no parasitics"
        return setup
    spef = args.spef or os.path.join(RESULTS, "6_final.spef")
    if os.path.isfile(spef):
        setup["spef"] = spef
    else:
        odb = need_file(args.odb or os.path.join(RESULTS, "6_final.odb"), "routed database (no SPEF either)")
        setup["spef"] = os.path.join(out, "extracted.spef")
        env = dict(os.environ, HMF_DB=odb, HMF_SPEF=setup["spef"], PLATFORM_DIR=PLATFORM)
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.jobs), "scripts/power_extract.tcl"],
            os.path.join(out, "extract.log"), env=env, timeout=STA_SECONDS)
        need_file(setup["spef"], "extracted SPEF")
    setup["source"] = f"{setup['netlist']}, {setup['spef']}"
    return setup


def parallel(jobs, work):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(task) for name, task in work.items()}
        return {name: future.result() for name, future in futures.items()}


def main():
    parser = argparse.ArgumentParser(description="Idle and one-lane power ratios of hailsham_mf.")
    parser.add_argument("--netlist", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--parasitics", choices=["spef", "placement", "none"], default="spef")
    parser.add_argument("--spef", help="default: the flow's 6_final.spef, else extracted from the routed database")
    parser.add_argument("--odb", help="database to extract from, or to estimate from with --parasitics placement")
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--one-lane-limit", type=float, default=0.60)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for tool in ("verilator", "yosys", "sta", "openroad"):
        if not shutil.which(tool):
            raise CheckFailed(f"missing tool: {tool}")

    setup = prepare(args, out)
    setup["liberty"] = power_liberty(os.path.join(out, "liberty"))
    models, known = write_cell_models(os.path.join(out, "models"))
    check_cell_types(setup["netlist"], known)
    energies = {name: clock_energies(need_file(path, "macro Liberty")) for name, path in MACRO_LIBERTY.items()}

    # RTL runs: the windows, then the reference counts inside them
    with open(os.path.join(ROOT, "design.json")) as stream:
        rtl_files = json.load(stream)["files"]
    rtl = verilate(os.path.join(out, "rtl"), rtl_files, False, args.jobs)
    folders = {name: os.path.join(out, name) for name in RUNS}
    for folder in folders.values():
        os.makedirs(folder, exist_ok=True)
    full = parallel(args.jobs, {name: (lambda name=name: simulate(rtl, name, os.path.join(folders[name], "rtl.log"),
                                                                 args.seed)) for name in RUNS})
    windows = {}
    for name, (start, end) in RUNS.items():
        values = figures(full[name])
        if start not in values or end not in values:
            raise CheckFailed(f"{name}: the testbench printed no {start} and {end}")
        if values[end] <= values[start]:
            raise CheckFailed(f"{name}: empty window {values[start]} to {values[end]} ns")
        windows[name] = (values[start], values[end])
    reference = parallel(args.jobs, {name: (lambda name=name: simulate(
        rtl, name, os.path.join(folders[name], "rtl_window.log"), args.seed, windows[name])) for name in RUNS})

    # netlist runs with activity
    netlist = verilate(os.path.join(out, "netlist"), [os.path.relpath(models, ROOT), setup["netlist"]], True, args.jobs)
    saifs = {name: os.path.join(folders[name], "activity.saif") for name in RUNS}
    gate = parallel(args.jobs, {name: (lambda name=name: simulate(
        netlist, name, os.path.join(folders[name], "netlist.log"), args.seed, windows[name], saifs[name]))
        for name in RUNS})
    edges = {}
    for name in RUNS:
        expected, seen = figures(reference[name]), figures(gate[name])
        for figure in WINDOW_FIGURES:
            if figure not in seen or seen.get(figure) != expected.get(figure):
                raise CheckFailed(f"{name}: the netlist run gives {figure} {seen.get(figure)}, "
                                  f"the RTL run {expected.get(figure)}")
        edges[name] = macro_edges(gate[name])
        if edges[name] != macro_edges(reference[name]):
            raise CheckFailed(f"{name}: the macros' clock edges by access type differ between the RTL and netlist runs")
        need_file(saifs[name], "SAIF")

    # power of each run
    kinds = {}
    with open(setup["netlist"]) as stream:
        for kind, instance in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\S+)\s*\(", stream.read(), re.M):
            kinds["hmf_power_tb.bench.dut." + instance.replace("\\", "")] = kind
    missing = {macro for edges_run in edges.values() for macro, _, _ in edges_run} - set(kinds)
    if missing or len(kinds) != 16:
        raise CheckFailed(f"macro probes and netlist macros do not match: {sorted(missing)[:3]}, {len(kinds)} macros")
    durations = {name: (windows[name][1] - windows[name][0]) * 1e3 for name in RUNS}
    fixed = {name: fix_saif(saifs[name], durations[name]) for name in RUNS}
    enabled = macro_enables_high(fixed["idle"], set(kinds))
    if enabled:
        raise CheckFailed("idle: macro enables high in the window: "
                          + ", ".join(f"{macro} {' '.join(pins)}" for macro, pins in sorted(enabled.items())))
    power = parallel(args.jobs, {name: (lambda name=name: analyse(name, fixed[name], setup, folders[name]))
                                 for name in RUNS})
    for name in RUNS:
        seconds = durations[name] * 1e-12
        power[name]["macro_w"] = power[name]["macro_other_w"] + macro_clock_energy(edges[name], kinds, energies) / seconds
        power[name]["total_w"] = power[name]["cells_w"] + power[name]["macro_w"]

    # RESULT
    print(f"Power ratios, typical corner (1.2 V, 25 C), from {setup['source']}")
    print(f"{'run':<10} {'window (ns)':<22} {'std-cell mW':>12} {'macro mW':>9} {'total mW':>9} "
          f"{'nets with activity':>19} {'macro mW, OpenSTA':>18}")
    for name in RUNS:
        result = power[name]
        window = f"{windows[name][0]:.0f} to {windows[name][1]:.0f}"
        print(f"{name:<10} {window:<22} {result['cells_w'] * 1e3:12.2f} {result['macro_w'] * 1e3:9.2f} "
              f"{result['total_w'] * 1e3:9.2f} {result['annotated']:>10} of {result['nets']:<6}"
              f" {result['macro_sta_w'] * 1e3:18.2f}")
    idle = power["idle"]["cells_w"] / power["workload"]["cells_w"]
    one_lane = power["one_lane"]["total_w"] / power["workload"]["total_w"]
    checks = [("idle std-cell power / full-load std-cell power", idle, args.idle_limit),
              ("one-lane total power / full-load total power", one_lane, args.one_lane_limit)]
    failed = False
    for label, ratio, limit in checks:
        verdict = "pass" if ratio <= limit else "FAIL"
        failed |= ratio > limit
        print(f"{label}: {ratio:.1%} (limit {limit:.0%}) {verdict}")
    with open(os.path.join(out, "power_ratios.json"), "w") as stream:
        json.dump({"source": setup["source"], "windows_ns": windows, "power_w": power,
                   "ratios": {"idle": idle, "one_lane": one_lane},
                   "limits": {"idle": args.idle_limit, "one_lane": args.one_lane_limit}}, stream, indent=1)
    print("POWER RATIOS: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"POWER RATIOS: FAIL, {error}")
        sys.exit(1)
