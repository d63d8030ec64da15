#!/usr/bin/env python3
"""Fit per-layer wire capacitance and resistance to an extraction.

Reads a routed DEF (the flow's 6_final.def) and a SPEF of the same layout (the sign-off run's
parasitics/CORNER.spef), measures each signal net's routed length on Metal2 to Metal5 and its via count, and
fits by least squares

    C_net = sum over layers of c_layer * length_layer
    R_net = sum over layers of r_layer * length_layer + sum over via layers of r_via * vias

Capacitance is printed both as read (the SPEF's C_UNIT includes the corner's scale) and divided by --scale
(nominal). flow/layer_rc.tcl holds the values that this script printed for the first full pass.
Exit status 1 if a file cannot be read or fewer than 100 nets qualify.
"""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    """Return {net: (lengths by layer in um, vias by via layer)} for the NETS section."""
    nets = {}
    dbu = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("NETS "):
                break
        if dbu is None:
            raise ValueError("no UNITS DISTANCE MICRONS line before NETS")
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = ({}, {})
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.group(1), match.group(2)
            lengths, vias = nets[name]
            coords = []
            last_x = last_y = None
            for x, y in POINT.findall(rest):
                x = last_x if x == "*" else int(x)
                y = last_y if y == "*" else int(y)
                coords.append((x, y))
                last_x, last_y = x, y
            for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / dbu
            tail = rest.split(")")[-1].split()
            if tail and tail[0].startswith("Via"):
                via_layer = tail[0][:4]
                vias[via_layer] = vias.get(via_layer, 0) + 1
    return nets


def read_spef(path):
    """Return {net: (total capacitance in pF with C_UNIT applied, summed resistance in ohm)}."""
    names = {}
    values = {}
    c_unit = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}[parts[2].upper()]
                c_unit = float(parts[1]) * scale
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                    continue
                if not parts:
                    continue
                section = None
            if line.startswith("*D_NET"):
                if c_unit is None:
                    raise ValueError("no *C_UNIT line before the first *D_NET")
                _, key, cap = line.split()
                current = names.get(key, key)
                values[current] = [float(cap) * c_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    values[current][1] += float(parts[3])
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="the corner's capacitance scale")
    parser.add_argument("--min-length", type=float, default=100.0, help="um of Metal2 to Metal5")
    args = parser.parse_args()
    try:
        nets = read_def(args.def_path)
        extracted = read_spef(args.spef)
    except (OSError, ValueError, KeyError) as error:
        print(f"fit_layer_rc: {error}", file=sys.stderr)
        return 1
    rows = []
    caps = []
    ress = []
    for name, (lengths, vias) in nets.items():
        if name not in extracted:
            continue
        routed = [lengths.get(layer, 0.0) for layer in LAYERS]
        if sum(routed) < args.min_length or lengths.get("Metal1", 0.0) > 5.0:
            continue
        rows.append(routed + [vias.get(via, 0) for via in VIAS])
        caps.append(extracted[name][0] * 1e3)
        ress.append(extracted[name][1])
    if len(rows) < 100:
        print(f"fit_layer_rc: only {len(rows)} nets qualify", file=sys.stderr)
        return 1
    matrix = np.array(rows)
    caps = np.array(caps)
    ress = np.array(ress)
    cap_fit = np.linalg.lstsq(matrix[:, :4], caps, rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, ress, rcond=None)[0]
    error = np.median(np.abs(matrix[:, :4] @ cap_fit - caps) / caps)
    print(f"{len(rows)} nets of {args.min_length:.0f} um or more; median capacitance error {100 * error:.1f}%")
    for index, layer in enumerate(LAYERS):
        print(f"{layer}: {cap_fit[index]:.4f} fF/um as read, {cap_fit[index] / args.scale:.4f} fF/um nominal, "
              f"{res_fit[index]:.4f} ohm/um")
    for index, via in enumerate(VIAS):
        print(f"{via}: {res_fit[4 + index]:.2f} ohm a cut")
    totals = matrix[:, :4].sum(axis=0)
    mean = float(totals @ cap_fit / totals.sum()) / args.scale
    print(f"length-weighted mean: {mean:.4f} fF/um nominal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
