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

**Release 1.1 is in progress and not signed off.** It redesigns the clock network from the record of the 1.0 tree
(`runs/clock_tree.rst`): a macro gate in each lane at the root (RTL, commit aed016a), a tree with buffers sized for
their loads and no dummy loads, delay behind the gates only, balanced groups of sinks, and ECO rounds whose
sessions time every edited net by its extraction or its estimate. The first whole run (development build, flow
at ca57f55, ECO at 498e027) missed setup by 0.098 ns and the spread and late-macro targets. Its last ECO round
now lifts the early part of the routed tree towards its latest sink (commit 251ea6c). That round, run alone on
the first run's first-round layout with sign-off and the own checks after it (development build, not a clean
checkout), ended **SIGNOFF FAIL** on setup alone (-0.008 ns, 2 of 16,887 endpoints at the slow corner,
`u_lane1.u_search.u_walker.state[1]` to `u_lane1.u_win_a_even.u_macro/A_ADDR[7]`, functional and BIST modes). The
column 1.1 below is that run. It meets the latest-macro target (0.106 ns), the delay-buffer and gate-slew targets
and the spread at the typical corner (0.413 ns), but not the spread at the slow corner (0.679 ns against 0.5). Its
workload power is 58.1 mW by sign-off and 58.9 mW by the own check (60 mW target), and idle 3.20 mW. Commit
afa3a64 answers the causes that the run showed (`runs/clock_tree.rst`, section The routed tree lifted towards its
latest sink): nets split by the ECO keep their extraction, and a last round repairs only what routing broke. Its
round `eco2`, run alone on the same layout, brought lane 1's collar back within 4.07 ns, but five ungated
registers behind a slew buffer came at 4.43 ns (spread 0.832 ns; 0.472 ns over every other sink), and its own
extraction read setup -0.192 ns on `m_axis_tready` to `u_merger.blocks_out[14]` after the route step. The last
round's repair of that layout crashed in OpenROAD's global router callbacks at its first move, with pin swaps,
without them and with sizing alone, so no sign-off ran on it.

Commits b1491e4 to c4279c5 answer that run (`runs/clock_tree.rst`, sections The repair crash found and avoided,
and Slow clock pins in groups). Slow clock pins are buffered in groups by place and, in the ECO, fed from a nearby
clock net of their source where one exists; a net whose pins went to one buffer keeps its extraction; the lift
sees the slew buffers and follows the latest sink; the last round runs a clock step of its own; the clock tree
record counts the ECO's delay buffers by their round's prefix; and each round repairs the database that its
pre-steps wrote, on which OpenROAD's repair has not crashed. Round `eco2`, run alone again on the same layout,
left the sinks below the tree's repeaters within 3.644 to 4.145 ns on its routed layout (0.501 ns, read by the
last round's extraction), with setup -0.115 ns and hold -0.013 ns there. The last round lifted 15 subtrees with
16 delay buffers and repaired in every mode (commit c4279c5). On its final layout the clock tree record
**meets every clock target**: spread 0.444 ns at the slow corner (0.314 ns typical), latest
macro 0.152 ns after its fan-in, no delay buffer ahead of a gate, gate clock pin slew 35 ps at the typical corner.
Sign-off of that layout passed setup at every corner and failed hold at the fast corner alone: -0.036 ns on 2 of
16,887 endpoints, `u_lane1.u_collar.expect_issue` to `u_lane1.u_win_b_odd.u_macro/A_BIST_DIN[57]`, in every
mode. The run ended `SIGNOFF FAIL hailsham_mf (not signed off): 28 passed; failed: slack, record` (record
because `runs/signoff.csv` holds 1.0), with drc, lvs, routing, electrical and ir passing and power 58.07 mW.
Scan shift (15,899 bits), the four-state run, utilization (51.69%), TopMetal2, the power ratios (idle 3.16 mW,
9.0%) and IR drop (0.51% VDD, 0.52% VSS) passed; the BIST fault test and the stricter antenna deck had not ended
when these records were written.

The hold miss was read on its path (`runs/clock_tree.rst`, section Sign-off's hold against the rounds' own
timing). The route step took 0.038 ns of fast-corner hold from what the round's sessions had read, and the rounds'
extraction scaled resistance by the kit's ratios (0.83 at the fast corner) where sign-off scales only
capacitance, which put the late macro clock of `u_lane1.u_win_b_odd` 0.026 ns early. Commit ff5bc77 gives the
last round the 80 ps of hold margin of the rounds before it, and passes a layout through only at that margin.
The last round of ff5bc77, run alone on the same eco2 layout (development build, not a clean checkout), passed
every sign-off check but record (results below and in `runs/clock_tree.rst`), and its clock tree record meets
every clock target (spread 0.444 ns at the slow corner, 0.315 ns typical, latest macro 0.150 ns). The 1.1
column below is that run. Sign-off's scaling in the rounds' extraction (commit 7f59461) also passed sign-off's
slack in a development run, but left 0.528 ns of spread by the clock tree record, which keeps the kit's maximum
RC, so it was taken back out (commit 224a2df).

A run from a clean checkout at ff5bc77 (`make signoff SIGNOFF_ARGS=--record`) ran the flow to the GDS and the
first ECO round, and was stopped in the second round, since the whole run needs about five and a half hours and
did not fit beside the development runs. So release 1.1 is not declared yet.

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

| target | limit | release 1.0, run from a clean checkout (483b462) | 1.1 in progress, last ECO round of ff5bc77 alone on an eco2 layout (development build) |
|---|---|---|---|
| throughput at depth 16, workload | 250 input bytes per 1000 cycles or more | 330 (bench on the RTL) | 330 (bench on the RTL) |
| bench on the RTL and the routed netlist | every run passes | pass (bench, gatesim) | pass (bench, gatesim) |
| coverage | 90% lines and branches | 99.43% lines, 98.70% branches | 99.43% lines, 98.70% branches |
| mutants | 26 of 30, 14 of 20 | pass, 27 of 30 and 18 of 20 | pass (90% over all, 90% in control logic) |
| size | about 31,000 cells | 54,554 synthesised, 63,282 placed (1.035 mm2) | 54,269 synthesised, 62,490 placed (0.983 mm2) |
| RTL against the routed netlist (rtl, equiv) | proved | pass | pass |
| setup, slow corner | no negative slack | +0.063 ns (func and BIST) | +0.037 ns (func), +0.038 ns (BIST) |
| hold, fast corner | no negative slack | +0.036 ns, every mode | +0.044 ns, every mode |
| hold, typical corner | no negative slack | +0.115 ns | +0.113 ns |
| slew and load | Liberty and SDC limits | pass (worst 0.547 ns against 0.595 at an SRAM input, slow corner) | pass |
| buffer at each switching port | every port | pass | pass |
| routing, LVS, parasitics | clean | pass | pass |
| clock pin slew, typical | 150 ps | pass (102 ps) | pass (99 ps) |
| port skew | 0.5 ns (func, BIST), 1.2 ns (shift) | pass (0.445 ns func, slow corner) | pass (0.194 ns) |
| clock spread, func, slow corner (clock tree record) | 0.5 ns | 1.306 ns | 0.444 ns (0.315 ns at the typical corner) |
| latest macro against its launch registers, slow | 0.25 ns | 0.718 ns | 0.150 ns |
| delay buffers ahead of a gate | none | 85 | none |
| gate clock pin slew, typical | 150 ps | 243 ps | 35 ps |
| IR drop at sustained power (sign-off) | 1.6% | 0.53% (6.4 mV) | 0.40% (4.75 mV) |
| IR drop at 1.25 times sustained power, six taps per rail (own check) | 2% | 0.65% VDD (7.82 mV), 0.69% VSS (8.24 mV) | 0.51% VDD (6.09 mV), 0.52% VSS (6.18 mV) |
| power at sustained two-lane load | 60 mW (plan: about 45 mW) | 72.5 mW by sign-off (23.1 mW macros); 73.3 mW by the own check | 58.1 mW by sign-off (13.0 mW clock, 23.1 mW macros); 58.9 mW by the own check |
| idle and one-lane power (own check) | 15% and 60% | 9.3% and 53.3% (idle 4.60 mW) | 9.0% and 52.9% (idle 3.17 mW) |
| antenna, flow's checker and sign-off | clean | clean | clean |
| antenna, stricter deck (own check) | ratio 220 at most | pass, no gate over 200 | pass, no gate over 200 |
| DRC | clean | pass (main rules; the extra rules are not run) | pass (main rules; the extra rules are not run) |
| BIST fail path, top level (own check) | fail and done on a stuck bit | pass, 8 cases on the RTL and the netlist | pass, 8 cases on the RTL and the netlist |
| scan shift, eight chains (own check) | no bit lost | pass, 15,900 bits | pass, 15,899 bits |
| no unknown control output after reset (own check) | none | pass | pass |
| utilization (own check) | 53% | 52.65% | 51.71% (sign-off's figure) |
| nothing on TopMetal2 (own check) | none | none | none |
| die area (goal) | 5,770,000 um2 at most | 5,765,546 um2: die 3,038.40 x 1,897.56 um, core 2,970.24 x 1,829.52 um | 5,764,635 um2: die 3,037.92 x 1,897.56 um |

Figures of release 1.0 come from its run from a clean checkout at 483b462 (`runs/signoff.csv`, `runs/closure.rst`,
`runs/paths.rst`, `runs/power_ir.rst`). Those of 1.1 come from the last ECO round at ff5bc77, run alone on the
eco2 layout of commit 04626be (development build; the flow and first round from the first whole run of the new
clock tree), with sign-off (`SIGNOFF FAIL hailsham_mf (not signed off): 29 passed; failed: record`, record against
1.0's figures) and the own checks at ff5bc77 (`runs/clock_tree.rst`, section The last round with 80 ps of hold
margin); the clock rows are the clock tree record of its final layout. Rows that name no new figure passed in that
run as well. The BIST fault test (8 cases) and the stricter antenna deck (no gate over 200) passed in that run too.

## Open items

Release 1.1 is open on these items (see Status):

- Timing after the last route step. The last round of ff5bc77 met setup and hold at sign-off in a development
  run, with 80 ps of hold margin against a gap of 64 ps between its own reading and sign-off's on the c4279c5
  layout (0.038 ns from its route step, 0.026 ns from the kit's resistance scaling). The margin covers what was
  seen once; a run from a clean checkout has still to show it.
- Clock spread at the slow corner: 0.679 ns against 0.5 at 251ea6c, and 0.832 ns on the eco2 layout at afa3a64
  (five registers behind a slew buffer). On the eco2 layout at 04626be the sinks below the tree's repeaters lay
  within 0.501 ns by the last round's extraction, and the last round lifted them to 0.448 ns on its session's
  estimates. Its routed layout met the target (0.444 ns at the slow corner by the clock tree record, commits
  c4279c5 and ff5bc77, development builds); a run from a clean checkout has still to show it.
- The lift raises the mean arrival that the port budgets count from (3.45 ns on the first round's layout and
  3.84 ns on the eco2 layout at 04626be, at the slow corner), so input paths into registers that it leaves near
  its floor lose clock margin (`m_axis_tready` to the merger). The rounds' repairs win it back with logic.
- The rounds' timing sessions, with all three corners loaded, count the port budgets from another reference pin
  than sign-off's one-corner runs: on `m_axis_tready` at the slow corner 0.083 ns later, so the rounds read setup
  -0.047 ns where sign-off read +0.036 ns, and repair input paths that sign-off passes. Their extraction scales
  resistance by the kit's ratios where sign-off scales only capacitance. Repairs on sign-off's scaling with the
  clock step on the kit's were tried once in a development run (setup +0.045 ns, hold +0.044 ns, spread
  0.444 ns by sign-off's timing checks and the clock tree record), and are not in the flow.
- OpenROAD's `repair_timing` crashed (signal 11 in `grt::GlobalRouter::addDirtyNet`) on the eco2 layout at
  afa3a64 read straight from `6_final.odb`, with the router's callbacks on and no nets loaded; what turns them on
  was not found. Starting the router's incremental mode around the repairs avoided the crash but stopped the
  next repair with GRT-0703. The rounds now repair the database that their pre-steps wrote, on which no crash
  has been seen; a round without pre-steps would be exposed again.
- Power: 58.1 mW by sign-off and 58.9 mW by the own check meet 60 mW with little margin; the lift added 0.4 mW.
  The tree still holds 345 sg13g2_buf_16 at its upper levels, and no register beyond the unit gates was gated.
- No run of 1.1 has been made from a clean checkout to its end, and `runs/signoff.csv` still holds release 1.0's
  figures, so sign-off's record check fails against it. The run at ff5bc77 was stopped in its second round. The
  release run of 1.1 (about five and a half hours on eight threads, then `--release`) is still to come.
- The ECO's filtered parasitics drop coupling entries towards removed nets, which OpenSTA reports as STA-1650
  (six lines a session in the last round).
- The lift takes setup from paths launched in lifted subtrees (the functional step read -0.212 ns before its
  repairs at 251ea6c), which the round's repairs then win back with logic. A lift bounded by each subtree's
  launch slack was tried in a session and needed 714 delay buffers where the plain lift needed 206, so it is not
  used.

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

`make signoff` builds the layout from a clean checkout to the GDS (about 80 minutes on eight threads), runs the
ECO rounds on it (`make eco1`, `make eco2`, `make eco`; `flow/eco_round.py` lists the rounds and their settings,
and writes the time of each stage to `eco_times.txt` in each round's results folder; the last round passes the
layout through unchanged when its own timing finds nothing negative and its clock step changes nothing), runs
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
