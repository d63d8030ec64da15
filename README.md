# Hailsham-MF

Hailsham-MF is the LZ4 hash-chain match finder of an industrial solid-state recorder controller. It takes 4 KB
blocks on a 64-bit AXI4-Stream, compresses each block on its own in one of two identical lanes, and sends one LZ4
block per input block, in input order, on a second 64-bit AXI4-Stream. It is one flat block, `hailsham_mf`, with
16 SRAM macros, in IHP SG13G2 at 115 MHz, with AXI4-Lite registers, full scan and memory BIST.

<img src="runs/routed.png" alt="routed layout" width="480">

The picture is the flow's own view of the routed layout of release 1.1 (the flow and five ECO rounds), written by
the last round's final report in the release run at commit 2a6ec86.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the integration note is
`doc/integration.rst`, and the design review is `doc/design_review.rst`. Run records are in `runs/`.

## Status

**Release 1.0 is commit 483b462.** One `make signoff SIGNOFF_ARGS=--record` ran from a clean clone of that commit
with an empty build folder (5 hours 22 minutes on eight threads) and ended **SIGNOFF PASS** (29 checks passed;
frozen, rebuilt, levels, faults and record not applicable), with every own check passing and the hand-off views,
power and IR reports and activity files written to `build/handoff/` by that run (manifest: commit 483b4621e5de,
clean tree). `signoff run signoff/hailsham_mf.toml --release` on the same build folder ended **SIGNOFF PASS** as
well (30 checks passed, record included). `signoff/pending` is empty. The run's figures equal those of the earlier
whole run at 0247a40 that `runs/signoff.csv` held, and it rebuilt that run's layout: the final database, DEF,
netlists, constraints and views byte for byte, the GDS and SPEF apart from their dates (`runs/closure.rst`, section
Release run). The git tag `release-1.0` marks the commit. To rebuild release 1.0, check out 483b462 (or the tag,
where a copy of the repository keeps its tags) in a clean clone and run `make signoff` there.

**Release 1.1 is commit 2a6ec86.** It redesigns the clock network from the record of the 1.0 tree
(`runs/clock_tree.rst`): a macro gate in each lane at the root (RTL, commit aed016a), a tree with buffers sized
for their loads and no dummy loads, delay behind the gates only, balanced groups of sinks, slow clock pins
buffered in groups, and ECO rounds whose sessions time every edited net by its extraction or its estimate and
lift the early part of the routed tree towards its latest sink. One `make signoff SIGNOFF_ARGS=--record` ran
from a clean clone of that commit with an empty build folder (4 hours 39 minutes on eight threads: the flow, five ECO
rounds, sign-off with the own checks beside it, and the hand-off views) and ended **SIGNOFF PASS** (29 checks
passed; frozen, rebuilt, levels, faults and record not applicable), with every own check passing and the
hand-off views, power and IR reports and activity files written to `build/handoff/` by that run (manifest:
commit 2a6ec86b08dd, clean tree). `signoff run signoff/hailsham_mf.toml --release` on the same build folder ended
**SIGNOFF PASS** as well (30 checks passed, record included). `signoff/pending` is empty. The run
meets every clock target and the power target. Its `runs/signoff.csv` came out equal to the one committed
before it, which a whole sign-off with `--record` had written on a development build of the same code, and its
final layout equals that build's byte for byte (DEF and netlist of every round; `runs/clock_tree.rst`, section
Release run of 1.1). The git tag `release-1.1` marks the commit. To rebuild release 1.1, check out 2a6ec86 (or
the tag) in a clean clone and run `make signoff` there.

**Release 1.1 signed off again at commit 529fc79**, with a stricter sign-off configuration and CI and nothing
else changed: the registers that the rtl check lists as not proved against the RTL are exactly the 132 RTL
register bits that it cannot pair with the final netlist (whole registers only for the walker's, current
side's and queue's re-encoded state, count and kind registers), CI runs coverage, and CI's check of the placed
database follows the eight scan chains. The RTL, constraints and flow are those of 2a6ec86. On a new machine, the
flow and the five ECO rounds ran from a clean clone of bd58017 (which has the flow and ECO inputs of 2a6ec86) with
an empty build folder, 3 hours 19 minutes on eight threads. The checkout then moved to 31acf74, whose flow and
round inputs are the same by content, so `make signoff SIGNOFF_ARGS=--record` rebuilt nothing and ran sign-off,
the own checks and the views (31 minutes). It ended **SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt,
levels, faults and record not applicable, lock because that checkout had no locked limits beside it), with every
own check passing and the views' manifest naming commit 31acf74888a6 on a clean tree. `runs/signoff.csv` came
out unchanged, and the layout picture equals the committed one byte for byte, so the figures in the table are
those of this run as well. `signoff run signoff/hailsham_mf.toml --release` on the same build folder ended
**SIGNOFF PASS** at 529fc79 (30 checks passed, lock and record included), and again at e185889, whose copy of the
locked testbench carries the corrected decoder comment (30 passed, 20.3 minutes). `signoff/pending` is empty.

The way to 1.1 is recorded in `runs/clock_tree.rst`. A first run from a clean checkout at ff5bc77 met every
clock target and the power target but missed setup by 0.008 ns, fast hold by 0.002 ns and one slew, all after
its last route step, which nothing but sign-off timed. Commits fdbf5ec to aa39e66 answer that with two
check-and-fix rounds, `eco4` and `eco`, that time the routed layout of the round before on sign-off's corner
scaling, with the SDC read again once the parasitics are in, pass a layout through at 5 ps of setup and 20 ps
of hold with nothing to size, and otherwise repair and route again (`doc/design_review.rst`, rows N1 to N9). On a chain of development builds
from that run's layouts, `eco4` crashed in OpenROAD at its first setup move: `repair_timing` switches the
resizer to routed parasitics when every net has a wire (`design_is_routed`), and its moves then ask a global
router that has loaded no nets. Commit 7dad4f2 has `design_is_routed` answer no while the ECO repairs run
(section The repair crash found). That chain then reached a final layout that passed sign-off, and the release
run rebuilt it.

The RTL of release 1.0 was frozen at commit a8481ea; release 1.1 adds the macro gates (commit aed016a). The third pass ran the flow from synthesis with the closure fixes (buffers at
unbuffered input ports and beside far-driven macro inputs, a clock buffer beside each macro and the macros' delay
buffers taken out against their launch registers), then four ECO rounds of one session a mode (`runs/closure.rst`).
The third round puts antenna diodes beside SRAM inputs and buffers no clock sinks; the fourth sizes up drivers over
a load or slew limit on the extracted wires. Whole `make signoff SIGNOFF_ARGS=--record` runs of the third pass:

- at 2c4903e (two rounds): SIGNOFF FAIL, 362 nets left unrouted by the ECO, and setup.
- at bed0783 (two rounds): SIGNOFF FAIL on slack (hold -0.063 ns) and electrical.
- at 9fb3c50 (three rounds): SIGNOFF FAIL on electrical alone (one buffer at 324.6 fF against 300); slack passed.
- at 0247a40 (four rounds, cached flow and first three rounds): SIGNOFF PASS, every own check passed.
- at 483b462, from a clean checkout: the release run above.

| target | limit | release 1.0, run from a clean checkout (483b462) | release 1.1, run from a clean checkout (2a6ec86) |
|---|---|---|---|
| throughput at depth 16, workload | 250 input bytes per 1000 cycles or more | 330 (bench on the RTL) | 330 (bench on the RTL) |
| bench on the RTL and the routed netlist | every run passes | pass (bench, gatesim) | pass (bench, gatesim) |
| coverage | 90% lines and branches | 99.43% lines, 98.70% branches | 99.43% lines, 98.70% branches |
| mutants | 26 of 30, 14 of 20 | pass, 27 of 30 and 18 of 20 | pass, 27 of 30 and 18 of 20 |
| size | about 31,000 cells | 54,554 synthesised, 63,282 placed (1.035 mm2) | 54,269 synthesised, 62,467 placed (0.983 mm2) |
| RTL against the routed netlist (rtl, equiv) | proved | pass, with whole registers listed as not proved | pass (runs at 31acf74 and 529fc79): every output, macro input, clock and reset and 7,214 of 7,218 register next states proved; 4 compare points and what the 132 listed RTL bits feed rest on 64 random runs of 20,000 cycles (0 differences); equiv proved in full |
| setup, slow corner | no negative slack | +0.063 ns (func and BIST) | +0.020 ns (func and BIST) |
| hold, fast corner | no negative slack | +0.036 ns, every mode | +0.076 ns, every mode |
| hold, typical corner | no negative slack | +0.115 ns | +0.140 ns |
| slew and load | Liberty and SDC limits | pass (worst 0.547 ns against 0.595 at an SRAM input, slow corner) | pass (worst 0.541 ns against 0.595 at an SRAM input, slow corner) |
| buffer at each switching port | every port | pass | pass |
| routing, LVS, parasitics | clean | pass | pass |
| clock pin slew, typical | 150 ps | pass (102 ps) | pass (95 ps) |
| port skew | 0.5 ns (func, BIST), 1.2 ns (shift) | pass (0.445 ns func, slow corner) | pass (0.162 ns func, slow corner) |
| clock spread, func, slow corner (clock tree record) | 0.5 ns | 1.306 ns | 0.428 ns (0.287 ns at the typical corner) |
| latest macro against its launch registers, slow | 0.25 ns | 0.718 ns | 0.136 ns |
| delay buffers ahead of a gate | none | 85 | none |
| gate clock pin slew, typical | 150 ps | 243 ps | 32 ps |
| IR drop at sustained power (sign-off) | 1.6% | 0.53% (6.4 mV) | 0.40% (4.84 mV) |
| IR drop at 1.25 times sustained power, six taps per rail (own check) | 2% | 0.65% VDD (7.82 mV), 0.69% VSS (8.24 mV) | 0.52% VDD (6.21 mV), 0.52% VSS (6.29 mV) |
| power at sustained two-lane load | 60 mW (plan: about 45 mW) | 72.5 mW by sign-off (23.1 mW macros); 73.3 mW by the own check | 58.05 mW by sign-off (12.99 mW clock, 23.11 mW macros); 58.85 mW by the own check |
| idle and one-lane power (own check) | 15% and 60% | 9.3% and 53.3% (idle 4.60 mW) | 9.0% and 52.9% (idle 3.17 mW) |
| antenna, flow's checker and sign-off | clean | clean | clean |
| antenna, stricter deck (own check) | ratio 220 at most | pass, no gate over 200 | pass, no gate over 200 |
| DRC | clean | pass (main rules; the extra rules are not run) | pass (main rules; the extra rules are not run) |
| BIST fail path, top level (own check) | fail and done on a stuck bit | pass, 8 cases on the RTL and the netlist | pass, 8 cases on the RTL and the netlist |
| scan shift, eight chains (own check) | no bit lost | pass, 15,900 bits | pass, 15,899 bits |
| no unknown control output after reset (own check) | none | pass | pass |
| utilization (own check) | 53% | 52.65% | 51.70% |
| nothing on TopMetal2 (own check) | none | none | none |
| die area (goal) | 5,770,000 um2 at most | 5,765,546 um2: die 3,038.40 x 1,897.56 um, core 2,970.24 x 1,829.52 um | 5,764,635 um2: die 3,037.92 x 1,897.56 um, core 2,969.76 x 1,829.52 um |

Figures of release 1.0 come from its run from a clean checkout at 483b462 (`runs/signoff.csv` at 483b462,
`runs/closure.rst`, `runs/paths.rst`, `runs/power_ir.rst`). Those of release 1.1 come from its run from a clean checkout at 2a6ec86
(`runs/signoff.csv`, the run's sign-off report and own checks; `runs/clock_tree.rst`, section Release run of 1.1,
and `runs/power_ir.rst`); the clock rows are the clock tree record of its final layout.

## Open items

These weaknesses stand in release 1.1; none of them fails a sign-off check or an own check.

- 132 RTL register bits are not proved against the RTL, since the rtl check finds no partner for them in the
  final netlist (`signoff/hailsham_mf.toml`, the `[[retimed]]` entries): the re-encoded kind, state, count and
  tail registers of the walker, current side and queue (32 bits), bit 1 of each lane's start-up count, bits
  0 to 23 and 88 to 95 of each lane's held window bytes and 11 bits of the other side's bytes, bits 16, 18, 19,
  22 and 30 of the read data register, and 18 flag, position and verdict bits of the lanes. What they feed rests
  on the check's 64 random runs of 20,000 cycles, and on the equivalence of the final netlist with the
  synthesised one, which is proved.

- In the check round `eco4` of the release run, each step's session read its repairs as met while the
  timing of the database that it wrote read the same mode 50 ps worse (-0.017 and -0.004 ns); only the next
  round's extraction of the routed layout (+0.022 ns) showed the result. About half of the gap is the resizer's
  own estimate of the nets it changed against a fresh one, and half the legalisation of its new buffers (up to
  14.4 um); a step does not repair again after either.
- The repair fix is a workaround of OpenROAD's own command: `hmf_eco_repair_timing` replaces the tool's
  `design_is_routed` procedure while `repair_timing` runs. Another OpenROAD version may route the choice of
  parasitics elsewhere, and the crash would come back at the first move.
- The last check-and-fix round may itself repair and route again, and only sign-off then times its route step
  (`doc/design_review.rst`, row N1).
- The third round reads the SDC once, ahead of the parasitics, as the first two do, so its sessions can take
  another reference pin for the port budgets than sign-off (0.026 ns on `m_axis_tready` at ff5bc77). Only the
  check rounds read it again; the first three keep the order of the run on which the rounds after them were
  tried.
- The first two rounds still time on the kit's scaling, and leave a logic cell that cannot be sized to
  `repair_design`, which left `_68045_` over its slew limit through both of them at ff5bc77.
- The lift raises the mean arrival that the port budgets count from, so input paths into registers that it
  leaves near its floor lose clock margin (`m_axis_tready` to the merger). The rounds' repairs win it back with
  logic.
- Power: 58.05 mW by sign-off and 58.85 mW by the own check meet 60 mW with little margin. The tree still holds
  sg13g2_buf_16 at its upper levels, and no register beyond the unit gates was gated.
- The ECO's filtered parasitics drop coupling entries towards removed nets, which OpenSTA reports as STA-1650
  (587, 3,355 and 186 lines in the sessions of `eco2`, `eco3` and `eco4` of the release run). No session of any
  round logged STA-1651.
- The lift takes setup from paths launched in lifted subtrees, which the rounds' repairs win back with logic. A
  lift bounded by each subtree's launch slack needed 714 delay buffers where the plain lift needed 206 in a
  session, so it is not used.

These weaknesses stand in release 1.0; none of them fails a sign-off check or an own check.

- Clock tree (closure class 6): the spread over the core registers is 1.31 ns at the slow corner, and
  `u_lane0.u_win_b_odd` is clocked 0.72 ns after the mean of its fan-in registers. Hold repair on the data paths
  covers it; the tree was not rebuilt. The two lane gates' clock pins are at 0.35 ns of slew at the slow corner
  (sign-off's clock slew check does not count clock gate pins), behind two ECO buffers.
- Port skew at the slow corner is 0.445 ns against 0.5 (`u_merger.m_axis_tlast`).
- The ECO's diode step runs once on a layout (its names start at `eco_diode_0`), and only the third round runs it.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`, as a release run of over 10,000 cells
  leaves them out). Density rules are not checked.
- The flow's hold repair leaves about -0.55 ns on the register block's scan-enable pins, a path that only the
  flow's constraints time (`scan_en` is free there).
- Mutant survivors and the bench's weaknesses are listed in `runs/mutants.rst`; the BIST fault test forces a stuck
  read bit on two macros of sixteen and runs without cell delays.
- The design is 48% over the planned cell count at the narrowest compare width (`runs/size.rst`).

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`) and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 with its standard library runs the model.

The test command is

    make ci

It runs the model's self-test, `signoff run signoff/hailsham_mf.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks (unconstrained endpoints and unconnected scan data or enable pins,
constraints that match nothing, illegal macros, unconnected supplies, the floorplan targets, and the scan
targets: every flop a scan flop, eight chains from `scan_in[i]` to `scan_out[i]` of the lengths that the
integration note gives, followed through buffers on the placed database, every scan flop on one of them and its
enable on `scan_en`), and `signoff run --early` on the placed database. Outputs go to
`build/`. `.ci/run` installs what it needs and calls it.

`make signoff` builds the layout from a clean checkout to the GDS (about 65 minutes on eight threads alone), runs
the five ECO rounds on it (`make eco1` to `make eco4`, then `make eco`, each 35 to 47 minutes when it repairs in the release run of 1.1,
up to half of it in the route step; `flow/eco_round.py` lists the rounds and their settings, and writes the time of each stage to `eco_times.txt` in
each round's results folder; the rounds after the second pass the layout through unchanged, in about five minutes,
when their own timing meets their pass-through levels and their steps before the repairs change nothing), runs
`signoff run signoff/hailsham_mf.toml` on the last round's layout (about 30 minutes, most of it drc and lvs) with the project's own checks beside it
(`make own-checks`: clock arrival by group for each corner and mode, the clock tree record with the tree's
targets at the slow and typical corners, utilization, TopMetal2, scan shift (with a chain list that must hold every scan flop of the netlist), the four-state run, power of the
three bench windows with their activity files and the IR drop of each rail at 1.25 times the workload power into
`build/handoff/power/`, the BIST fault test on the RTL and the netlist, and the stricter antenna deck), and
writes the hand-off views (`make views`: GDS, LEF, netlists, SPEF and a Liberty model per corner, an SDC per mode
and a manifest) to `build/handoff/`. The build keeps a hash of each flow stage's inputs and starts again from
the first stage whose inputs changed; `python3 scripts/run_times.py` prints the time of each stage of a run.
`SIGNOFF_ARGS=--record` writes the
run's figures to `runs/signoff.csv`. The flow's own layout is judged with `-D variant=base`. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `cell-count`, `layout-image`. The vectors in `tests/cases` are written by `python3 model/gen_cases.py`, and the cycle records of the
seed-independent runs by `make cycle-records`.
