# Hailsham-MF

Hailsham-MF is the LZ4 hash-chain match finder of an industrial solid-state recorder controller. It takes 4 KB
blocks on a 64-bit AXI4-Stream, compresses each block on its own in one of two identical lanes, and sends one LZ4
block per input block, in input order, on a second 64-bit AXI4-Stream. It is one flat block, `hailsham_mf`, with
16 SRAM macros, in IHP SG13G2 at 115 MHz, with AXI4-Lite registers, full scan and memory BIST.

![routed layout](runs/routed.png)

The picture is the flow's own view of the routed layout of the first full pass (commit 84683b6), written by
its final report.

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan
is `doc/design_review.rst`. Run records are in `runs/`.

## Status

The RTL is frozen at commit a8481ea. The first full pass (flow commit 84683b6) took it from synthesis to a routed
GDS, and `signoff run signoff/hailsham_mf.toml` ran whole on that layout and ended SIGNOFF FAIL. Every item that failed now stands in `signoff/pending` with its figure, or is met by the `[[allow]]` entries added since. An ECO round on the
routed database (`make eco`, commit 708b7d8) was then judged by a sign-off run of every layout and netlist check
except drc and lvs (`-D variant=eco`). The design is **not signed off**. The records are `runs/first_pass.rst`,
`runs/clock_tree.rst` and the table in `runs/runs.rst`.

| target | limit | first pass, routed (84683b6) | after the ECO round |
|---|---|---|---|
| throughput at depth 16, workload | 250 input bytes per 1000 cycles or more | 330 (bench on the RTL) | |
| bench on the RTL and the routed netlist | every run passes | 9 of 9 on both (gatesim) | gatesim passes |
| coverage | 90% lines and branches | 99.43% lines, 98.70% branches | |
| mutants | 26 of 30, 14 of 20 | pass (seven survivors, `runs/mutants.rst`) | |
| size | about 31,000 cells | 54,570 synthesised, 63,294 routed | |
| setup, slow corner, func | no negative slack | -2.66 ns, 816 endpoints | -1.96 ns, 454 endpoints |
| hold, fast corner, func | no negative slack | -0.31 ns, 233 endpoints | -0.15 ns, 56 endpoints |
| hold, shift | no negative slack | -0.93 ns (slow), output hold -0.65 ns | -0.15 ns (fast), output hold -0.33 ns |
| slew and load | Liberty and SDC limits | 860 and 275 pins over (slow) | 115 and 103 pins over |
| clock pin slew, typical | 150 ps | 931 ps on 16 pins | 900 ps on 16 pins |
| port skew, BIST and shift | 0.5 and 1.2 ns | 1.34 ns | within |
| IR drop at sustained power | 1.6% | pass | 0.56% (6.7 mV) at 74.8 mW |
| idle and one-lane power (own check) | 15% and 60% | 8.8% and 53.2% | 9.3% and 53.4% |
| routing, antenna | clean | clean | 4 antenna nets |
| DRC | clean | 29 TopVia1 markers in the grid; two of the extra decks had not ended after 2.5 hours | not run |
| LVS | clean | pass | not run |
| scan shift, eight chains (own check) | no bit lost | pass, 15,900 bits | pass |
| no unknown control output after reset (own check) | none | scan_out unknown (chain tails without reset) | the same |
| utilization (own check) | 53% | 52.64% | |
| nothing on TopMetal2 (own check) | none | none | none |
| outline | 1.6:1 at 53% | die 3038.40 x 1897.56 um, core 2970.40 x 1829.56 um | |

Full load is 75.1 mW at the typical corner (51.2 mW of cells, 23.9 mW of macros), against about 45 mW in the power
plan. The clock insertion delay is 3.5 to 5.3 ns at the slow corner, with 1.85 ns of skew over the core registers
(`scripts/clock_report.tcl`).

## Open items

Every failing sign-off item of the whole run stands in `signoff/pending` with its figure:

- rtl: synthesis merged equal registers, so the comparison of the RTL with the routed netlist loses 108 registers
  and leaves outputs, registers and macro inputs unproved. The merged registers are to be listed under
  `[[retimed]]`.
- electrical and slack: the routed wires load much more than the router estimated. The ECO round halves the setup
  miss; the rest, about 2 ns on the walker and macro-enable paths, needs the global-route repair to work with
  margins, or a register on those paths.
- clocks: 16 walker registers in lane 0 see 0.9 ns of clock slew at the typical corner.
- drc: 29 TopVia1 markers at the grid's vias between Metal5 and TopMetal1, from the decks that had ended. Two of the
  sign-off command's extra decks were still running after 2.5 hours, so their result is not known.
- record: no `runs/signoff.csv` yet.

Found by the project's own checks, and open:

- `scan_out` is unknown after reset, because six chains end on flops without a reset. `flow/scan_stitch.tcl` now
  ends every chain on a flop with a reset; that takes effect at the next full pass.
- The ECO round cannot read the shift constraints after the functional ones in one session, so shift hold is
  repaired only by the BIST clock delay; it leaves four nets with antenna violations after one repair round.
- The BIST controller's clock delay and the buffering of `test_mode` are done by the ECO round only, not yet by the
  flow.
- About 227 of the tree builder's delay buffers remain (`runs/clock_tree.rst`).
- The multicycle on `s_axil_aresetn` rests on a testbench assertion that every low pulse lasts four core cycles.
- The tool's antenna check sees no antenna values for the SRAMs' pins, and the stricter deck that the sign-off notes
  give for IHP was not run.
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

`make signoff` builds the layout from a clean checkout to the GDS (about two hours on eight threads), runs
`signoff run signoff/hailsham_mf.toml` on it, the project's own checks (`make own-checks`: clock report, utilization,
TopMetal2, scan shift, the four-state run and the power ratios) and writes the hand-off views (`make views`: GDS,
LEF, netlists, SPEF and a Liberty model per corner, SDC) to `build/handoff/`. `make eco` runs the ECO round into the
flow's `eco` variant. Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `cell-count`,
`layout-image`. The vectors in `tests/cases` are written by `python3 model/gen_cases.py`.
