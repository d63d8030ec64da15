#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOW_STAGES = [
    ("synthesis", ["1_1_yosys_canonicalize", "1_2_yosys", "1_synth"]),
    ("floorplan", ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"]),
    ("placement", ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]),
    ("clock tree", ["4_1_cts"]),
    ("global route", ["5_1_grt"]),
    ("detailed route", ["5_2_route", "5_3_fillcell"]),
    ("final report and GDS", ["6_1_fill", "6_1_merge", "6_report"]),
]
ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec", re.M)
ECO_TIME = re.compile(r"^ECO time (.+): (\d+) s$", re.M)


class TimesFailed(Exception):
    pass


def log_seconds(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise TimesFailed(f"cannot read {path}: {error.strerror}")
    found = ELAPSED.findall(text)
    if not found:
        raise TimesFailed(f"{path} has no elapsed time")
    hours, minutes, seconds = found[-1]
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)


def eco_times(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise TimesFailed(f"cannot read {path}: {error.strerror}")
    found = ECO_TIME.findall(text)
    if not found or found[-1][0] != "round":
        raise TimesFailed(f"{path} has no round time")
    return [(stage, int(seconds)) for stage, seconds in found]


def main():
    parser = argparse.ArgumentParser(description="Wall time of each stage of a whole run: the flow's steps and "
                                                 "the ECO rounds.")
    parser.add_argument("--work-home", default="build/flow")
    parser.add_argument("--rounds", nargs="+", default=["eco1", "eco2", "eco3", "eco4", "eco"])
    args = parser.parse_args()
    logs = os.path.join(args.work_home, "logs/ihp-sg13g2/hailsham_mf/base")
    results = os.path.join(args.work_home, "results/ihp-sg13g2/hailsham_mf")

    rows = []
    flow_total = 0.0
    for stage, steps in FLOW_STAGES:
        seconds = sum(log_seconds(os.path.join(logs, f"{step}.log")) for step in steps)
        flow_total += seconds
        rows.append((stage, seconds))
    rows.append(("flow", flow_total))
    for name in args.rounds:
        for stage, seconds in eco_times(os.path.join(results, name, "eco_times.txt")):
            rows.append((f"{name} {stage}", seconds))

    print("Wall time of each stage, from the flow's step logs and the ECO rounds' eco_times.txt")
    for stage, seconds in rows:
        print(f"{stage:45s} {seconds / 60:7.1f} min")


if __name__ == "__main__":
    try:
        main()
    except TimesFailed as error:
        print(f"Run times: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
