# Hailsham-MF

Hailsham-MF is the LZ4 hash-chain match finder of an industrial solid-state recorder controller. It takes 4 KB
blocks on a 64-bit AXI4-Stream, compresses each block on its own in one of two identical lanes, and sends one LZ4
block per input block, in input order, on a second 64-bit AXI4-Stream. It is one flat block, `hailsham_mf`, with
16 SRAM macros, in IHP SG13G2 at 115 MHz, with AXI4-Lite registers, full scan and memory BIST.

![routed layout](runs/routed.png)

The picture is the flow's own view of the routed layout after the ECO round of the second full pass (flow commit
05f1d76, ECO and sign-off at commit e76569c), written by its final report.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan
is `doc/design_review.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit a8481ea. The second full pass took it from synthesis to a routed GDS with a 200 um
routing channel in each window row and wire parasitics fitted to the sign-off extraction (`runs/second_pass.rst`).
`make signoff SIGNOFF_ARGS=--record` then ran whole at commit e76569c: the flow (its results were current), the
ECO round, `signoff run signoff/hailsham_mf.toml` on the ECO round's layout, the project's own checks and the
hand-off views. The sign-off run ended SIGNOFF FAIL: its only failures were four rows of `signoff/pending` that no longer failed (rtl, drc, clocks, record), and slack and electrical stayed open. Those rows were removed, and `make signoff` ran whole again at commit 3895b3f: SIGNOFF OPEN, 28 checks passed, slack and electrical open and listed in `signoff/pending`, and every own check passed. The design is **not signed off**.

| target | limit | first pass, routed (84683b6) | second pass after the ECO round (e76569c) |
|---|---|---|---|
| throughput at depth 16, workload | 250 input bytes per 1000 cycles or more | 330 (bench on the RTL) | 330 (bench on the RTL) |
| bench on the RTL and the routed netlist | every run passes | 9 of 9 on both (gatesim) | pass (bench, gatesim on both netlists) |
| coverage | 90% lines and branches | 99.43% lines, 98.70% branches | 99.43% lines, 98.70% branches |
| mutants | 26 of 30, 14 of 20 | pass (seven survivors, `runs/mutants.rst`) | pass (seven survivors) |
| size | about 31,000 cells | 54,570 synthesised, 63,294 routed | 54,554 synthesised, 62,548 routed |
| RTL against the routed netlist (rtl) | proved | 108 registers without partner | pass (4 of 26,230 points on random runs) |
| setup, slow corner, func | no negative slack | -2.66 ns, 816 endpoints | -0.013 ns, 2 endpoints |
| hold, fast corner, func | no negative slack | -0.31 ns, 233 endpoints | -0.068 ns, 25 endpoints |
| hold, shift and BIST | no negative slack | -0.93 ns (slow), output hold -0.65 ns | -0.099 ns (fast), 35 endpoints |
| slew and load | Liberty and SDC limits | 860 and 275 pins over (slow) | 3 SRAM pins at 0.600 ns against 0.595 ns |
| buffer at each switching port | every port | pass | 4 ports without a buffer |
| clock pin slew, typical | 150 ps | 931 ps on 16 pins | pass |
| port skew | 0.5 ns (func, BIST), 1.2 ns (shift) | 1.34 ns (BIST) | pass |
| IR drop at sustained power | 1.6% | pass | 0.52% (6.3 mV) |
| power at sustained two-lane load | (plan: about 45 mW) | 75.1 mW | 72.4 mW (49.3 mW cells, 23.1 mW macros) |
| idle and one-lane power (own check) | 15% and 60% | 8.8% and 53.2% | 9.0% and 53.2% |
| routing, antenna | clean | clean | clean |
| DRC | clean | 29 TopVia1 markers in the grid | pass (main rules; the extra rules are not run) |
| LVS | clean | pass | pass |
| scan shift, eight chains (own check) | no bit lost | pass, 15,900 bits | pass, 15,900 bits |
| no unknown control output after reset (own check) | none | scan_out unknown (chain tails without reset) | pass |
| utilization (own check) | 53% | 52.64% | 52.45% |
| nothing on TopMetal2 (own check) | none | none | none |
| outline | 1.6:1 at 53% | die 3038.40 x 1897.56 um, core 2970.40 x 1829.56 um | the same |

The clock insertion delay at the slow corner is 3.0 to 3.8 ns, with 0.84 ns of skew over the core registers, against 3.5 to 5.3 ns and 1.85 ns in the first pass (`scripts/clock_report.tcl`).

## Open items

Each sign-off item that fails stands in `signoff/pending` with its figure:

- slack: setup misses by 13 ps on two selector-to-run-detector paths. Hold misses by up to 68 ps at the fast corner
  on 25 paths into the window macros' address pins, and by up to 99 ps in the shift and BIST modes on 35 paths from
  the BIST controller into the collars. The ECO round repairs only against the functional constraints, in which
  the BIST controller is not clocked, and OpenSTA cannot read a second mode's constraints in the same session.
- electrical: three BIST mask pins of one chain macro are 5 ps over the macro's 0.595 ns slew limit, and
  `mbist_mode`, `scan_in[0]`, `scan_in[4]` and `scan_in[7]` reach logic without a buffer. Port buffering skips an
  input under case analysis, and the scan inputs are joined after it.

Found by the project's own checks or by reading the runs, and open:

- The ECO round is one scripted pass on the routed database. A second round for the shift and BIST hold paths,
  run in a session of its own with those constraints, is still to be written.
- The multicycle on `s_axil_aresetn` rests on a testbench assertion that every low pulse lasts four core cycles.
- The tool's antenna check sees no antenna values for the SRAMs' pins, and the stricter deck that the sign-off notes
  give for IHP was not run.
- The kit's extra DRC rules are not run (`[decks] extra_rules = false`, as a release run of over 10,000 cells
  leaves them out): in the first whole run two of them had not ended after 2.5 hours.
- The flow's hold repair leaves about -0.6 ns on the register block's scan-enable pins, a path that only the
  flow's constraints time (`scan_en` is free there).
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

`make signoff` builds the layout from a clean checkout to the GDS (about an hour and a half on eight threads), runs
the ECO round on it (`make eco`, about 40 minutes), runs `signoff run signoff/hailsham_mf.toml` on the ECO round's
layout (about an hour, most of it drc), the project's own checks (`make own-checks`: clock report, utilization,
TopMetal2, scan shift, the four-state run and the power ratios) and writes the hand-off views (`make views`: GDS,
LEF, netlists, SPEF and a Liberty model per corner, SDC) to `build/handoff/`. `SIGNOFF_ARGS=--record` writes the
run's figures to `runs/signoff.csv`. The flow's own layout is judged with `-D variant=base`. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `cell-count`, `layout-image`. The vectors in `tests/cases` are written by `python3 model/gen_cases.py`.
