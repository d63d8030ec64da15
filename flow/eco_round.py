#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ROUNDS
# Each round starts from the routed database of the round before it (the first from the flow's), extracts it
# at every corner, repairs what that extraction shows and routes the touched nets again. A round times its own
# edits with placement estimates, so only the next round's extraction shows what they did to the wires.
# Removing a round is removing its line.
ROUNDS = [
    # The flow repairs with estimated and globally routed wires, and detailed routing takes signal nets around
    # the macro rows (up to five times their bounding box), so slew, load, setup and hold are first seen right
    # on the routed layout. Before the repairs, antenna diodes go beside SRAM inputs (scripts/eco_diodes.tcl):
    # the route step's antenna repair works on the ratios of the flow's checker, which leaves out the macro's
    # own Metal2, so only routed nets show which inputs need one. Drivers over a load or slew limit on the
    # extracted wires are sized up (scripts/eco_loads.tcl), because repair_design decides with estimated wires.
    # Hold is repaired with 80 ps of margin: on the third pass a round's own extraction read BIST hold
    # -0.054 ns at the fast corner where sign-off read -0.103 ns on the same path. The first two rounds time on
    # the kit's scaling and leave a logic cell that cannot be sized to repair_design (HMF_LOADS_BUFFER none), so
    # that their layouts stay those of the run at commit ff5bc77, on which the rounds after them were tried.
    {"name": "eco1", "hold_margin": "0.08", "rc_scaling": "kit", "settings": {}, "pre_steps": ["diodes", "loads"]},
    # The first round's repairs and antenna diodes are routed with its last step, so only this round's
    # extraction sees their wires. Before the same repairs on that layout, the clock groups behind the gates
    # are balanced again on the routed wires and the early part of the tree is brought up towards its latest
    # sink (scripts/eco_clock.tcl), which the tree step, working on placement estimates, cannot see, and the
    # loads are sized.
    {"name": "eco2", "hold_margin": "0.08", "rc_scaling": "kit", "settings": {}, "pre_steps": ["clock", "loads"]},
    # The route step of a round routes the nets that it touched, and the detailed router rips up and reroutes
    # untouched neighbours as well, which only an extraction after it shows. On the first whole run of the
    # gated tree, five untouched nets of the path from m_axis_tready to u_merger.blocks_out[14] gained up to
    # 56% of capacitance in the last round's route step, and sign-off read -0.098 ns where the round's own
    # sessions had read +0.117 ns. The same holds for the clock: on the eco2 layout at commit afa3a64 a net
    # that the clock step had changed came 0.40 ns later once routed again. This round times the layout of the
    # round before on its own extraction, at every corner and in every mode, and runs its clock step, which
    # lifts only subtrees more than 0.45 ns before the latest sink and buffers clock pins over their slew
    # limit, and its loads step, which also buffers a logic cell that cannot be sized. When nothing is negative,
    # hold is at 80 ps and the steps change nothing, it passes the layout through unchanged; else it repairs,
    # with 20 ps of setup margin, so that it touches only the paths that fail, and routes again. Hold takes
    # the 80 ps of the rounds before. It times and repairs on sign-off's scaling (capacitance alone), since
    # with the kit's the fast corner read hold 0.026 ns better than sign-off behind long clock wires (eco2
    # layout at commit c4279c5); its clock step lifts on the kit's, as the clock tree record measures.
    {"name": "eco3", "hold_margin": "0.08", "rc_scaling": "signoff", "settings": {"HMF_ECO_SETUP_MARGIN": "0.02"},
     "pre_steps": ["clock", "loads"],
     "pre_step_settings": {"clock": {"HMF_CLOCK_GROUPS": "0", "HMF_CLOCK_SPREAD_NS": "0.45"},
                           "loads": {"HMF_LOADS_BUFFER": "sg13g2_buf_8"}},
     "only_on_failure": True, "pass_setup": "0.0", "pass_hold": "0.08"},
    # Nothing times the layout after a round's route step but the next round. In the run at commit ff5bc77 the
    # last round's sessions read setup +0.048 ns and fast hold +0.071 ns before its route step, and sign-off
    # read -0.008 ns (m_axis_tready to u_merger.blocks_out[10]) and -0.002 ns (u_lane1.u_collar.expect_issue
    # to u_lane1.u_win_a_odd.u_macro/A_BIST_DIN[58]) on the routed layout, with one driver over its slew
    # limit. These two rounds time the routed layout of the round before on sign-off's scaling, with which
    # a session read sign-off's own hold slack on the same layout, and size or buffer drivers over a limit.
    # Their sessions read the SDC again once the parasitics are in (HMF_ECO_SDC_AGAIN), so that the port
    # budgets count from the reference pin that sign-off takes; the third round reads it once, as in the run on
    # which these rounds were tried. On the final layout at ff5bc77 a session so set read setup -0.0055 ns and
    # hold -0.0024 ns, and sign-off -0.0077 and -0.0024 ns.
    # A layout with setup at 5 ps or more, hold at 20 ps or more and nothing to size passes through, at the
    # cost of the extraction, the timing and the loads step (about ten minutes). Else the round repairs the
    # endpoints under 30 ps of setup and 50 ps of hold, fewer than the round before touched, and routes again;
    # the second of them checks the first one's route step in turn. A round with a clock step is not repeated
    # here: the clock step would lift again on a layout that the round before has already lifted.
    {"name": "eco4", "hold_margin": "0.05", "rc_scaling": "signoff",
     "settings": {"HMF_ECO_SETUP_MARGIN": "0.03", "HMF_ECO_SDC_AGAIN": "1"},
     "pre_steps": ["loads"], "pre_step_settings": {"loads": {"HMF_LOADS_BUFFER": "sg13g2_buf_8"}},
     "only_on_failure": True, "pass_setup": "0.005", "pass_hold": "0.02"},
    {"name": "eco", "hold_margin": "0.05", "rc_scaling": "signoff",
     "settings": {"HMF_ECO_SETUP_MARGIN": "0.03", "HMF_ECO_SDC_AGAIN": "1"},
     "pre_steps": ["loads"], "pre_step_settings": {"loads": {"HMF_LOADS_BUFFER": "sg13g2_buf_8"}},
     "only_on_failure": True, "pass_setup": "0.005", "pass_hold": "0.02"},
]

# SETTINGS
CORNERS = ["slow", "typ", "fast"]
STEPS = ["func", "bist", "shift", "setup"]
MODES = ["func", "bist", "shift"]
SRAMS = ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
COMMON_SETTINGS = {
    "HMF_ECO_SETUP_MARGIN": "0.06",
    "HMF_ECO_SLEW_MARGIN": "10",
    "HMF_ECO_CAP_MARGIN": "15",
    "HMF_ECO_SETUP_ARGS": "",
    "HMF_ECO_SDC_AGAIN": "0",
}
# Diodes beside each SRAM input whose net the flow's checker reads over a cumulative ratio of 120 (the limit of
# 200 less up to 81 of the macro's own Metal2 that the checker leaves out), and on nets without a wire whose
# driver lies more than 150 um from the pin. Drivers over a limit are sized up to drive 8. The clock step groups
# slow clock pins within 100 um and feeds a group from another clock net of its source with a pin within 100 um;
# it balances the groups behind the gates (HMF_CLOCK_GROUPS) and lifts subtrees to 0.40 ns before the latest
# sink. A round's entry can set other values for its own pre-steps.
PRE_STEP_SETTINGS = {
    "diodes": {"HMF_DIODE_RATIO": "120", "HMF_DIODE_DISTANCE_UM": "150"},
    "clock": {"HMF_CLOCK_GROUP_UM": "100", "HMF_CLOCK_DONOR_UM": "100", "HMF_CLOCK_GROUPS": "1",
              "HMF_CLOCK_SPREAD_NS": "0.40"},
    "loads": {"HMF_LOADS_SIZE": "8", "HMF_LOADS_BUFFER": "none"},
}
COMMON_SCRIPTS = ["flow/eco.tcl", "scripts/eco_snapshot.tcl", "scripts/eco_timing.tcl", "scripts/spef.tcl",
                  "scripts/corners.tcl", "flow/eco_round.py"]


class RoundError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise RoundError(f"cannot read {path}: {error.strerror}")


def variant_folder(work_home, kind, variant):
    return work_home / kind / "ihp-sg13g2" / "hailsham_mf" / variant


class Round:
    def __init__(self, entry, previous, options):
        self.name = entry["name"]
        self.entry = entry
        self.options = options
        self.results = variant_folder(options.work_home, "results", self.name)
        self.objects = variant_folder(options.work_home, "objects", self.name)
        self.logs = variant_folder(options.work_home, "logs", self.name)
        self.reports = variant_folder(options.work_home, "reports", self.name)
        self.start = variant_folder(options.work_home, "results", previous)
        self.spef_dir = self.objects / "spef"
        self.clock_spef_dir = self.objects / "spef_clock"
        self.times = []

    # HASH BY CONTENT
    # The flow's input hash, the hash of the round before, the ECO scripts without comment lines and the
    # round's own settings. The table of rounds is left out of this script's text, so that a change to one
    # round redoes that round and the rounds after it only.
    def input_hash(self, previous_hash):
        digest = hashlib.sha256()
        digest.update(read_text(self.options.work_home / "inputs.sha").encode())
        digest.update(previous_hash.encode())
        for script in COMMON_SCRIPTS + [f"scripts/eco_{step}.tcl" for step in self.entry["pre_steps"]]:
            text = read_text(ROOT / script)
            if script == "flow/eco_round.py":
                text = re.sub(r"^ROUNDS = \[$.*?^\]$", "", text, flags=re.M | re.S)
            digest.update("".join(line for line in text.splitlines(keepends=True)
                                  if not line.lstrip().startswith("#")).encode())
        settings = {"corners": CORNERS, "common": COMMON_SETTINGS, "round": self.entry,
                    "pre_steps": {step: self.pre_step_settings(step) for step in self.entry["pre_steps"]}}
        digest.update(json.dumps(settings, sort_keys=True).encode())
        return digest.hexdigest()[:32]

    # SESSIONS
    def orfs(self, *arguments, cores):
        return ["make", "-j1", "--no-print-directory", "-f", str(self.options.flow_home / "Makefile"),
                f"DESIGN_CONFIG={ROOT / 'flow/config.mk'}", f"WORK_HOME={self.options.work_home}",
                f"NUM_CORES={cores}", f"FLOW_VARIANT={self.name}", *arguments]

    def session(self, script, stem, cores, **overrides):
        typ_libs = [str(self.options.flow_home / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
        typ_libs += [f"{self.options.pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib"
                     for sram in SRAMS]
        values = {"CORNERS": " ".join(CORNERS), "TYP_LIB_FILES": " ".join(typ_libs), **COMMON_SETTINGS,
                  **self.entry["settings"], "HMF_ECO_HOLD_MARGIN": self.entry["hold_margin"],
                  "HMF_ECO_SPEF_DIR": str(self.spef_dir), "HMF_ECO_ROUND": self.name, **overrides,
                  "RUN_SCRIPT": str(ROOT / script), "RUN_LOG_NAME_STEM": stem}
        return self.orfs("run", *[f"{key}={value}" for key, value in values.items()], cores=cores)

    def run(self, command, what):
        code = subprocess.run(command).returncode
        if code != 0:
            raise RoundError(f"{what} failed (exit {code})")

    def stage(self, label, action):
        print(f"ECO {self.name}: {label}", flush=True)
        began = time.monotonic()
        result = action()
        self.times.append((label, time.monotonic() - began))
        return result

    # STA-1651 is a SPEF that names a pin not on its net. The logger prints 1000 of one message and then a
    # line saying that it stops, so 1001 lines mean at least that many.
    def spef_warnings(self, stem):
        log = self.logs / f"{stem}.log"
        if not log.exists():
            raise RoundError(f"the session log {log} is missing")
        lines = [line for line in read_text(log).splitlines() if "STA-1651" in line]
        return len(lines), any("message limit" in line for line in lines)

    def check_spef_warnings(self, stem):
        count, capped = self.spef_warnings(stem)
        if count:
            raise RoundError(f"{stem}: {count} STA-1651 lines{' (message limit reached)' if capped else ''}, "
                             "parasitics that do not match the netlist")

    # EXTRACTION
    # Every corner scaled as the round's entry says (rc_scaling): "kit" scales resistance and capacitance by the
    # kit's ratios, as the clock reports and the hand-off views do; "signoff" scales capacitance alone, as sign-off
    # scales its own extraction, so that the round's sessions read the slack that sign-off reads. A round on
    # sign-off's scaling with a clock step extracts the slow corner once more with the kit's scaling, on which
    # the clock step lifts the tree, as the clock tree record measures it.
    def extract(self):
        scaling = self.entry["rc_scaling"]
        jobs = [(f"spef_{corner}", corner, scaling, self.spef_dir) for corner in CORNERS]
        if "clock" in self.entry["pre_steps"] and scaling != "kit":
            jobs.append(("spef_clock_slow", "slow", "kit", self.clock_spef_dir))
        processes = []
        for stem, corner, scaling, folder in jobs:
            log = open(self.logs / f"{stem}.log", "w")
            environment = dict(os.environ, HMF_CORNER=corner, HMF_DB=str(self.start / "6_final.odb"),
                               HMF_HANDOFF=str(folder), HMF_RC_SCALING=scaling,
                               FLOW_HOME=str(self.options.flow_home))
            command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(self.options.extract_threads),
                       str(ROOT / "scripts/spef.tcl")]
            processes.append((stem, subprocess.Popen(command, env=environment, stdout=log,
                                                     stderr=subprocess.STDOUT), log))
        failed = []
        for stem, process, log in processes:
            code = process.wait()
            log.close()
            text = read_text(self.logs / f"{stem}.log")
            if code != 0 or not re.search(r"^Parasitics: wrote", text, re.M):
                failed.append(stem)
                print("\n".join(text.splitlines()[-10:]), flush=True)
        if failed:
            raise RoundError(f"extraction failed: {' '.join(failed)}, see {self.logs}")
        for stem, *_ in jobs:
            self.check_spef_warnings(stem)

    # STEPS BEFORE THE REPAIRS
    def pre_step_settings(self, step):
        return {**PRE_STEP_SETTINGS.get(step, {}), **self.entry.get("pre_step_settings", {}).get(step, {})}

    def pre_step(self, step, source):
        target = self.objects / step / "6_final.odb"
        target.parent.mkdir(parents=True, exist_ok=True)
        stem = f"6_0_eco_{step}"
        # The clock step lifts the tree on the kit's scaling, as the clock tree record measures it.
        spef = self.clock_spef_dir if step == "clock" and self.entry["rc_scaling"] != "kit" else self.spef_dir
        self.run(self.session(f"scripts/eco_{step}.tcl", stem, self.options.cores, CORNERS="slow",
                              **self.pre_step_settings(step), HMF_DB=source / "6_final.odb", HMF_OUT=target,
                              HMF_ECO_SPEF_DIR=spef),
                 stem)
        self.check_spef_warnings(stem)
        if not target.exists():
            raise RoundError(f"{stem} wrote no {target}")
        return target.parent

    # Changes that a pre-step made, from its log: the clock step names the clock nets that it changed. A round
    # that may pass its layout through takes only pre-steps that say so.
    def pre_step_changes(self, step):
        log = read_text(self.logs / f"6_0_eco_{step}.log")
        if step == "clock":
            found = re.findall(r"^ECO clock: (\d+) clock nets to route again$", log, re.M)
            if len(found) != 1:
                raise RoundError(f"6_0_eco_{step}: {len(found)} lines of changed clock nets, expected 1")
            return int(found[0])
        if step == "loads":
            found = re.findall(r"^ECO loads: (\d+) drivers sized, (\d+) buffered, (\d+) left to", log, re.M)
            if len(found) != 1:
                raise RoundError(f"6_0_eco_{step}: {len(found)} lines of sized drivers, expected 1")
            sized, buffered, left = map(int, found[0])
            return sized + buffered + left
        raise RoundError(f"the step {step} does not report its changes, so the round cannot pass through")

    # REPAIRS
    def repair(self, step, source):
        stem = f"6_0_eco_{step}"
        corners = {"CORNERS": "slow"} if step == "setup" else {}
        self.run(self.session("flow/eco.tcl", stem, self.options.cores, **corners, HMF_ECO_FROM=source,
                              HMF_ECO_STEP=step), stem)
        self.check_spef_warnings(stem)
        if not (self.results / f"{stem}.odb").exists():
            raise RoundError(f"{stem} wrote no {stem}.odb")

    # TIMING OF EVERY MODE
    # The three sessions only read the step's database, so they run beside the next step (the last step's beside
    # the route step), which does not wait for them. A repairing round so takes about a quarter of an hour less.
    def start_timing(self, step):
        processes = []
        for mode in MODES:
            stem = f"6_0_timing_{step}_{mode}"
            command = self.session("scripts/eco_timing.tcl", stem, self.options.timing_threads, HMF_ECO_STEP=step,
                                   HMF_MODE=mode, HMF_DB=self.results / f"6_0_eco_{step}.odb")
            processes.append((stem, subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)))
        return step, time.monotonic(), processes

    def finish_timing(self, pending):
        step, began, processes = pending
        codes = [(stem, process.wait()) for stem, process in processes]
        self.times.append((f"timing after {step}", time.monotonic() - began))
        for stem, code in codes:
            if code != 0:
                raise RoundError(f"{stem} failed (exit {code}), see {self.logs / stem}.log")
            lines = [line for line in read_text(self.logs / f"{stem}.log").splitlines()
                     if line.startswith("ECO timing")]
            if len(lines) != len(CORNERS):
                raise RoundError(f"{stem}: {len(lines)} ECO timing lines, expected {len(CORNERS)}")
            print("\n".join(lines), flush=True)
            self.check_spef_warnings(stem)

    # TIMING OF THE STARTING LAYOUT
    # Every mode at every corner on the round's extraction, with no net estimated. Returns the worst setup and
    # hold slack over them.
    def time_start(self):
        processes = []
        for mode in MODES:
            stem = f"6_0_timing_start_{mode}"
            command = self.session("scripts/eco_timing.tcl", stem, self.options.timing_threads, HMF_ECO_STEP="start",
                                   HMF_MODE=mode, HMF_DB=self.start / "6_final.odb")
            processes.append((stem, subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)))
        codes = [(stem, process.wait()) for stem, process in processes]
        worst = {"setup": None, "hold": None}
        for stem, code in codes:
            if code != 0:
                raise RoundError(f"{stem} failed (exit {code}), see {self.logs / stem}.log")
            text = read_text(self.logs / f"{stem}.log")
            if not re.search(r"^ECO parasitics \S+: 0 nets with placement estimates$", text, re.M):
                raise RoundError(f"{stem}: the starting layout has nets that its extraction does not hold")
            lines = [line for line in text.splitlines() if line.startswith("ECO timing")]
            if len(lines) != len(CORNERS):
                raise RoundError(f"{stem}: {len(lines)} ECO timing lines, expected {len(CORNERS)}")
            for line in lines:
                found = re.fullmatch(r"ECO timing start \S+ \S+: setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns", line)
                if not found:
                    raise RoundError(f"{stem}: unparsed timing line '{line}'")
                for kind, value in zip(("setup", "hold"), map(float, found.groups())):
                    worst[kind] = value if worst[kind] is None else min(worst[kind], value)
            print("\n".join(lines), flush=True)
            self.check_spef_warnings(stem)
        print(f"ECO {self.name}: starting layout at worst setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns",
              flush=True)
        return worst

    # The starting layout unchanged, as this round's results: the database, GDS, DEF, netlist, SPEF and
    # constraints of the flow's final report.
    def pass_through(self):
        copied = 0
        for path in sorted(self.start.glob("6_*")):
            if path.is_file() and not path.name.startswith("6_0_eco_"):
                shutil.copy2(path, self.results / path.name)
                copied += 1
        for name in ("6_final.odb", "6_final.gds"):
            if not (self.results / name).exists():
                raise RoundError(f"the starting layout has no {name} to pass through")
        # The final report's pictures and log, which the records take from the final round.
        reports = variant_folder(self.options.work_home, "reports", self.start.name)
        for path in sorted(reports.glob("*")):
            if path.is_file():
                shutil.copy2(path, self.reports / path.name)
        logs = variant_folder(self.options.work_home, "logs", self.start.name)
        for path in sorted(logs.glob("6_*")):
            if path.is_file() and not path.name.startswith(("6_0_eco_", "6_0_timing_")):
                shutil.copy2(path, self.logs / path.name)
        print(f"ECO {self.name}: setup and hold at the round's pass-through levels on the extraction, nothing changed "
              f"before the repairs; {copied} files of the layout passed through",
              flush=True)

    # ROUTE
    def route(self, source):
        stem = "6_0_eco_route"
        self.run(self.session("flow/eco.tcl", stem, self.options.cores, HMF_ECO_FROM=source, HMF_ECO_STEP="route"),
                 stem)
        self.check_spef_warnings(stem)
        if not (self.results / "6_1_fill.odb").exists():
            raise RoundError(f"{stem} wrote no 6_1_fill.odb")

    # FINAL REPORT AND GDS
    def report_and_gds(self):
        self.run(self.orfs("do-6_report", "do-gds", cores=self.options.cores), "final report and GDS")
        self.check_spef_warnings("6_report")
        for name in ("6_final.odb", "6_final.gds"):
            if not (self.results / name).exists():
                raise RoundError(f"final report and GDS wrote no {name}")

    # SUMMARY
    def write_summary(self, began):
        lines = []
        for pattern in ("6_0_eco_*.log", "6_0_timing_*.log"):
            for log in sorted(self.logs.glob(pattern)):
                lines += [line for line in read_text(log).splitlines() if line.startswith("ECO")]
        for log in sorted(self.logs.glob("*.log")):
            count, capped = self.spef_warnings(log.stem)
            lines.append(f"ECO STA-1651 {log.stem}: {count}{' (message limit reached)' if capped else ''}")
        times = [f"ECO time {label}: {seconds:.0f} s" for label, seconds in self.times]
        times.append(f"ECO time round: {time.monotonic() - began:.0f} s")
        (self.results / "eco_times.txt").write_text("\n".join(times) + "\n")
        (self.results / "eco_summary.txt").write_text("\n".join(lines + times) + "\n")

    # ROUND
    def bring_up_to_date(self, previous_hash):
        expected = self.input_hash(previous_hash)
        done = self.results / "eco.sha"
        if done.exists() and read_text(done).strip() == expected and (self.results / "6_final.gds").exists():
            now = time.time()
            for path in self.results.rglob("*"):
                if path.is_file():
                    os.utime(path, (now, now))
            print(f"ECO {self.name}: up to date", flush=True)
            return expected
        if not (self.start / "6_final.odb").exists():
            raise RoundError(f"the starting database {self.start / '6_final.odb'} is missing")

        began = time.monotonic()
        for folder in (self.results, self.objects, self.logs, self.reports):
            shutil.rmtree(folder, ignore_errors=True)
        self.results.mkdir(parents=True)
        self.logs.mkdir(parents=True)
        self.reports.mkdir(parents=True)

        self.stage(f"extraction at {' '.join(CORNERS)}", self.extract)
        worst = None
        if self.entry.get("only_on_failure"):
            worst = self.stage("timing of the starting layout", self.time_start)
        source = self.start
        for step in self.entry["pre_steps"]:
            source = self.stage(f"step {step}", lambda: self.pre_step(step, source))
        if worst is not None:
            changes = sum(self.pre_step_changes(step) for step in self.entry["pre_steps"])
            if (worst["setup"] >= float(self.entry["pass_setup"]) and worst["hold"] >= float(self.entry["pass_hold"])
                    and changes == 0):
                self.stage("pass-through", self.pass_through)
                self.write_summary(began)
                done.write_text(expected + "\n")
                print(f"ECO {self.name}: done in {time.monotonic() - began:.0f} s", flush=True)
                return expected
            print(f"ECO {self.name}: {changes} changes by the steps before the repairs, worst setup {worst['setup']:.3f} ns, hold "
                  f"{worst['hold']:.3f} ns; repairing", flush=True)
        pending = None
        try:
            for step in STEPS:
                self.stage(f"step {step}", lambda: self.repair(step, source))
                if pending:
                    self.finish_timing(pending)
                pending = self.start_timing(step)
            self.stage("route", lambda: self.route(source))
            self.finish_timing(pending)
            pending = None
        finally:
            if pending:
                for _, process in pending[2]:
                    process.kill()
                    process.wait()
        self.stage("final report and GDS", self.report_and_gds)

        self.write_summary(began)
        done.write_text(expected + "\n")
        print(f"ECO {self.name}: done in {time.monotonic() - began:.0f} s", flush=True)
        return expected


def main():
    parser = argparse.ArgumentParser(description="Brings an ECO round up to date, and the rounds before it.")
    parser.add_argument("round", choices=[entry["name"] for entry in ROUNDS])
    parser.add_argument("--work-home", type=Path, default=ROOT / "build/flow")
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    parser.add_argument("--cores", type=int, default=8, help="threads of the step, report and GDS sessions")
    parser.add_argument("--timing-threads", type=int, default=2, help="threads of each of the three timing sessions")
    parser.add_argument("--extract-threads", type=int, default=4, help="threads of each of the three extractions")
    parser.add_argument("--alone", action="store_true",
                        help="run this round only, on the layout that the round before it left")
    options = parser.parse_args()
    options.work_home = options.work_home.resolve()
    options.pdk_root = os.environ.get("PDK_ROOT", "")

    names = [entry["name"] for entry in ROUNDS]
    last = names.index(options.round)
    first = last if options.alone else 0
    name = names[first]
    try:
        if not options.pdk_root:
            raise RoundError("PDK_ROOT is not set")
        if not (options.flow_home / "Makefile").exists():
            raise RoundError(f"no ORFS Makefile in {options.flow_home}")
        previous = names[first - 1] if first else "base"
        previous_hash = read_text(variant_folder(options.work_home, "results", previous) / "eco.sha").strip() \
            if first else ""
        for entry in ROUNDS[first:last + 1]:
            name = entry["name"]
            previous_hash = Round(entry, previous, options).bring_up_to_date(previous_hash)
            previous = name
    except (RoundError, OSError) as error:
        print(f"ECO {name}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
