#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

settings = {}
with open(os.environ["HMF_SETTINGS"]) as stream:
    for line in stream:
        match = re.match(r"set ::env\((\w+)\) \{(.*)\}$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)

compare_width = os.environ.get("HMF_CMP_BYTES", "")
parameters = f"-G CMP_BYTES={compare_width}" if compare_width else ""
work = os.path.join(os.path.dirname(os.environ["HMF_SETTINGS"]), "count_cells" + compare_width)
os.makedirs(work, exist_ok=True)
libs = settings["LIB_FILES"].split()
cell_lib = libs[0]
flow_scripts = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "scripts")
dont_use = "-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2"
stat_file = os.path.join(work, "stat.json")

script = f"""
read_liberty -overwrite -setattr liberty_cell -lib {' '.join(libs)}
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top hailsham_mf {parameters} {settings['VERILOG_FILES']}
hierarchy -check -top hailsham_mf
synth -top hailsham_mf
dfflibmap -liberty {cell_lib} {dont_use}
opt
abc -script {flow_scripts}/abc_area.script -liberty {cell_lib} {dont_use} -D 8695
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -q -o {stat_file} stat -json -liberty {cell_lib}
"""
result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
if result.returncode != 0:
    sys.stderr.write(result.stdout + result.stderr)
    sys.exit("count_cells: yosys failed")

with open(stat_file) as stream:
    modules = json.load(stream)["modules"]
modules = {name.lstrip("\\"): data for name, data in modules.items()}


def own_cells(name):
    cells = modules[name]["num_cells_by_type"]
    leaf = {kind: count for kind, count in cells.items() if kind.lstrip("\\") not in modules}
    children = {kind.lstrip("\\"): count for kind, count in cells.items() if kind.lstrip("\\") in modules}
    return leaf, children


def totals(name):
    leaf, children = own_cells(name)
    cells = sum(leaf.values())
    buffers = sum(count for kind, count in leaf.items() if kind.startswith("sg13g2_buf_"))
    flops = sum(count for kind, count in leaf.items() if kind.startswith(("sg13g2_df", "sg13g2_sdf")))
    for child, count in children.items():
        child_cells, child_buffers, child_flops = totals(child)
        cells += count * child_cells
        buffers += count * child_buffers
        flops += count * child_flops
    return cells, buffers, flops


rows = []


def walk(name, multiplier):
    module, _, unique_path = name.partition("$")
    cells, buffers, flops = totals(name)
    label = unique_path.replace("hailsham_mf.", "", 1) if unique_path else name
    rows.append((label, module, multiplier, cells - buffers, flops, buffers))
    for child, count in own_cells(name)[1].items():
        walk(child, multiplier * count)


walk("hailsham_mf", 1)

lines = ["Written by scripts/count_cells.py: leaf cells by unit, from a synthesis that keeps the hierarchy",
         f"CMP_BYTES {compare_width or 'as in the RTL'}.",
         "(ABC area script, typical Liberty view). Counts include sub-units and leave out ABC's buffers,",
         "which the flow removes at the floorplan; the last column gives those buffers.",
         "",
         f"{'unit':36} {'module':22} {'copies':>6} {'cells':>7} {'flops':>6} {'buffers':>7}"]
for label, module, copies, cells, flops, buffers in sorted(rows, key=lambda row: row[0]):
    lines.append(f"{label:36} {module:22} {copies:6d} {cells:7d} {flops:6d} {buffers:7d}")
output = os.environ.get("HMF_OUTPUT", os.path.join(settings["HMF_ROOT"], "runs", "cells_by_unit.txt"))
os.makedirs(os.path.dirname(output), exist_ok=True)
with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
