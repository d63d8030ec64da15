# Hailsham-MF

Hailsham-MF is the LZ4 hash-chain match finder of an industrial solid-state recorder controller. It takes 4 KB
blocks on a 64-bit AXI4-Stream, compresses each block on its own in one of two identical lanes, and sends one LZ4
block per input block, in input order, on a second 64-bit AXI4-Stream. It is one flat block, `hailsham_mf`, with
16 SRAM macros, in IHP SG13G2 at 115 MHz, with AXI4-Lite registers, full scan and memory BIST.

<img src="runs/routed.png" alt="routed layout" width="480">

The picture is the flow's own view of the routed layout of release 1.0 (flow commit 1b7cdd5, four ECO rounds),
written by its final report in the release run at commit 483b462.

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
Release run). The git tag `release-1.0` marks the commit. To rebuild release 1.0, check the tag out in a clean
clone and run `make signoff` there.

**Release 1.1 is in progress and not signed off.** It redesigns the clock network from the record of the 1.0
tree (`runs/clock_tree.rst`): a macro gate in each lane at the root (RTL, commit aed016a), a tree with buffers
sized for their loads and no dummy loads, delay behind the gates only, balanced groups of sinks, slow clock pins
buffered in groups, and ECO rounds whose sessions time every edited net by its extraction or its estimate and
lift the early part of the routed tree towards its latest sink.

The run from a clean clone of ff5bc77 with an empty build folder (`make signoff SIGNOFF_ARGS=--record`, three
ECO rounds; stopped in its second round at the end of one working session and resumed on the same build folder
in the next, where the build's hashes kept the flow and the first round) ended
`SIGNOFF FAIL hailsham_mf (not signed off): 27 passed; failed: slack, electrical`. Setup missed by 0.008 ns on
one endpoint (`m_axis_tready` to `u_merger.blocks_out[10]`, functional and BIST modes, slow corner), hold by
0.002 ns on four BIST data inputs of `u_lane1.u_win_a_odd` (fast corner, every mode), and one
sg13g2_o21ai_1 (`_68045_`, 378 um from its load) read 2.53 ns of slew against 2.507. Every other check passed,
drc and lvs included, and so did every own check. Its final layout **meets every clock target** (spread
0.427 ns at the slow corner and 0.286 ns typical, latest macro 0.134 ns after its fan-in, no delay buffer ahead
of a gate, gate clock pin slew 32 ps typical) and **the power target** (58.05 mW by sign-off, clock group
12.99 mW; 58.85 mW by the own check; idle 3.17 mW) (`runs/clock_tree.rst`, section The run from a clean
checkout at ff5bc77, and `runs/power_ir.rst`). The column 1.1 below is the development chain described
further down, which passed.

All three misses came from the last round's route step, after which nothing timed the layout but sign-off.
Commits fdbf5ec to aa39e66 answer them (`flow/eco_round.py`, `doc/plan.rst` section Clock tree, and
`doc/design_review.rst` rows N1 to N9):

- The former last round is now `eco3`. It times and repairs on sign-off's corner scaling (capacitance alone),
  with its clock step on the kit's, and runs the loads step, which now puts an sg13g2_buf_8 beside a logic cell
  that is already the strongest of its kind.
- Two check-and-fix rounds, `eco4` and `eco`, time the routed layout of the round before on sign-off's scaling,
  with the SDC read again once the parasitics are in, so that the port budgets count from sign-off's reference
  pin. They pass a layout through at 5 ps of setup and 20 ps of hold with nothing to size, and otherwise repair
  with 30 ps and 50 ps of margin and route again. On the failing final layout such a session read setup
  -0.0055 ns and hold -0.0024 ns where sign-off read -0.0077 and -0.0024 ns; before, the round's sessions had
  read +0.018 ns of setup there, since the SDC was read before the parasitics.

The check-and-fix rounds of aa39e66, run alone on that run's failing final layout (development build), mended
it: `eco4` buffered `_68045_`, repaired and routed 21 nets, and `eco` passed its layout through, with sessions
reading setup +0.027 ns and hold +0.073 ns where sign-off's timing, electrical, parasitics and routing checks
then read +0.0245 and +0.0727 ns and passed (`runs/clock_tree.rst`, section Check-and-fix rounds). The rest of
sign-off and the own checks were not run on it.

In a development chain from the same run's eco2 layout, `eco4`'s functional step crashed in OpenROAD at its
first setup move (signal 11 in the global router's code, at a pin swap, and with pin swaps left out at a
rebuffer). The cause is in `repair_timing` itself: when every net has a wire (`design_is_routed`), it switches
the resizer to routed parasitics, and its moves then ask a global router that has loaded no nets. Commit
7dad4f2 has `design_is_routed` answer no while the ECO repairs run, so the resizer keeps the extraction and
estimates the nets that its moves change (`runs/clock_tree.rst`, section The repair crash found). With it,
`eco4` and `eco` ran that chain to a final layout (development build: flow and first two rounds of the clean
run at ff5bc77, `eco3` at aa39e66), and sign-off on it passed every check but record, which compares with
release 1.0's figures (29 passed, drc and lvs included; setup +0.0197 ns, hold +0.0763 ns, 58.05 mW), and every
own check passed (`runs/clock_tree.rst`, section The chain from the eco2 layout to a final layout). A run from
a clean clone of f2f84a5 (`make eco3`) rebuilt that chain's flow layout and first three rounds byte for byte, and
`eco4` of the current code rebuilt its fourth round, so a whole run from a clean checkout is expected to rebuild
the layout that passed; that run has not been made.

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

| target | limit | release 1.0, run from a clean checkout (483b462) | 1.1 in progress, development chain ending at 7dad4f2 (not a clean run) |
|---|---|---|---|
| throughput at depth 16, workload | 250 input bytes per 1000 cycles or more | 330 (bench on the RTL) | 330 (bench on the RTL) |
| bench on the RTL and the routed netlist | every run passes | pass (bench, gatesim) | pass (bench, gatesim) |
| coverage | 90% lines and branches | 99.43% lines, 98.70% branches | 99.43% lines, 98.70% branches |
| mutants | 26 of 30, 14 of 20 | pass, 27 of 30 and 18 of 20 | pass, 27 of 30 and 18 of 20 |
| size | about 31,000 cells | 54,554 synthesised, 63,282 placed (1.035 mm2) | 54,269 synthesised, 62,467 placed (0.983 mm2) |
| RTL against the routed netlist (rtl, equiv) | proved | pass | pass |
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
| die area (goal) | 5,770,000 um2 at most | 5,765,546 um2: die 3,038.40 x 1,897.56 um, core 2,970.24 x 1,829.52 um | 5,764,635 um2: die 3,037.92 x 1,897.56 um |

Figures of release 1.0 come from its run from a clean checkout at 483b462 (`runs/signoff.csv` at the tag
`release-1.0`, `runs/closure.rst`,
`runs/paths.rst`, `runs/power_ir.rst`). Those of 1.1 come from the development chain that ends with `eco4` and
`eco` at 7dad4f2 (sign-off report and own checks of its final layout; `runs/clock_tree.rst`, section The chain
from the eco2 layout to a final layout); the clock rows are the clock tree record of that layout. Its record
check failed against release 1.0's figures. A second whole sign-off of the same layout with `--record`
(development build at 7dad4f2) ended `SIGNOFF PASS hailsham_mf: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record` and wrote its figures to `runs/signoff.csv`, which the release run is to compare with
and confirm. The run from a clean checkout
at ff5bc77 gave the same power, IR, die and clock figures within 0.002 ns and missed setup (-0.008 ns), fast hold
(-0.002 ns) and one slew (see Status).

## Open items

Release 1.1 is open on these items (see Status):

- No run from a clean checkout has passed sign-off. The run at ff5bc77 failed slack and electrical after its
  last route step. The check-and-fix rounds, the loads buffer and the repair fix of fdbf5ec to 7dad4f2 have
  run only in development builds on that run's layouts (see Status), and a run from a clean checkout of them
  (about five hours on eight threads, then `--release`) is still to come, as is the tag `release-1.1`.
  `runs/signoff.csv` holds the development chain's figures until that run confirms them.
- In the check round `eco4` of the development chain, each step's session read its repairs as met while the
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
- The ECO's filtered parasitics drop coupling entries towards removed nets, which OpenSTA reports as STA-1650.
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

It runs the model's self-test, `signoff run signoff/hailsham_mf.toml --only lock,design,bench,mutants`, the flow
through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, the floorplan and scan targets), and `signoff run --early` on the placed database. Outputs go to
`build/`. `.ci/run` installs what it needs and calls it.

`make signoff` builds the layout from a clean checkout to the GDS (about 65 minutes on eight threads alone), runs
the five ECO rounds on it (`make eco1` to `make eco4`, then `make eco`, each 40 to 70 minutes when it repairs,
up to half of it in the route step; `flow/eco_round.py` lists the rounds and their settings, and writes the time of each stage to `eco_times.txt` in
each round's results folder; the rounds after the second pass the layout through unchanged, in about ten minutes,
when their own timing meets their pass-through levels and their steps before the repairs change nothing), runs
`signoff run signoff/hailsham_mf.toml` on the last round's layout (about 35 minutes, most of it drc and lvs) with the project's own checks beside it
(`make own-checks`: clock arrival by group for each corner and mode, the clock tree record with the tree's
targets at the slow and typical corners, utilization, TopMetal2, scan shift, the four-state run, power of the
three bench windows with their activity files and the IR drop of each rail at 1.25 times the workload power into
`build/handoff/power/`, the BIST fault test on the RTL and the netlist, and the stricter antenna deck), and
writes the hand-off views (`make views`: GDS, LEF, netlists, SPEF and a Liberty model per corner, an SDC per mode
and a manifest) to `build/handoff/`. The build keeps a hash of each flow stage's inputs and starts again from
the first stage whose inputs changed; `python3 scripts/run_times.py` prints the time of each stage of a run.
`SIGNOFF_ARGS=--record` writes the
run's figures to `runs/signoff.csv`. The flow's own layout is judged with `-D variant=base`. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `cell-count`, `layout-image`. The vectors in `tests/cases` are written by `python3 model/gen_cases.py`, and the cycle records of the
seed-independent runs by `make cycle-records`.
