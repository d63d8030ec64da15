# Hailsham-MF

Hailsham-MF is the LZ4 hash-chain match finder of an industrial solid-state recorder controller. It takes 4 KB
blocks on a 64-bit AXI4-Stream, compresses each block on its own in one of two identical lanes, and sends one LZ4
block per input block, in input order, on a second 64-bit AXI4-Stream. It is one flat block, `hailsham_mf`, with
16 SRAM macros, in IHP SG13G2 at 115 MHz, with AXI4-Lite registers, full scan and memory BIST.

![placed layout](runs/placed.png)

The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan
is `doc/design_review.rst`. Run records are in `runs/`.

## Status

The figures below come from commit a8481ea (the RTL and flow as landed); later commits add the `runs` bench case and records. The design
is taken through detailed placement. Clock tree, routing, GDS and sign-off in every mode are not done yet, so the
design is **not signed off**.

| target | limit | measured | run |
|---|---|---|---|
| throughput at depth 16, workload | 250 input bytes per 1000 cycles or more | 330 | bench `test=workload`, a8481ea |
| bench on the RTL | every run passes | 9 of 9 | `signoff run ... --only lock,design,bench`, a8481ea |
| coverage | 90% lines and branches | 99.4% lines, 98.7% branches | `--only coverage,mutants`, f2016b8 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (a second draw, `--seed 2`: 25 of 30, 14 of 20) | `--only coverage,mutants`, f848e8d |
| size | about 31,000 cells | 45,914 at CMP_BYTES 4 (48% over) | `runs/size.rst`, a8481ea |
| setup at placement, slow corner | -0.43 ns or better | -0.404 ns | `make ci-flow`, a8481ea |
| hold at placement, fast corner | reported | -0.204 ns (before the tree) | `make ci-flow`, a8481ea |
| outline | 1.6:1 at 53% | 3038.40 x 1897.56 um, 50.0% placed, 52.8% with allowance | `make ci-flow`, a8481ea |
| constraints | early sign-off | PARTIAL, lock, sdc, constrained, exceptions pass | `signoff run --early`, a8481ea |
| setup and hold, every mode, routed | no negative slack | not run | open |
| IR drop | 1.6% at sustained power | not run | open |
| idle and one-lane power | 15% and 60% of full load | not run | open |
| memory BIST on the final netlist | passes | passes on the RTL only | open |
| DRC, LVS, antennas | clean | no GDS yet | open |

## Open items

- Clock tree, routing, fill, GDS and the hand-off views. A first trial of the tree and global route
  (`runs/cts_grt_trial.rst`) routed with no overflow, but showed about 50 delay buffers on the clock root balancing
  the register block's doubly gated clock, and setup at global route from -5.03 ns before repair. Both are the next
  work.
- Scan chains are not stitched yet, so `scan_out` is tied low in the RTL.
- The design is 48% over the planned cell count at the narrowest compare width (`runs/size.rst`).
- The multicycle on `s_axil_aresetn` into its synchroniser (constraints/control.sdc) has its reason written but no
  proof or testbench assertion yet.
- The second mutant draw misses the all-modules bar; its survivors change cycles or power only, or need a faulty
  memory that the bench cannot force (`runs/mutants.rst`).
- Every sign-off check that needs a netlist or layout stands in `signoff/pending`.

## Build and test

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. Python 3 with its standard library runs the model.

The test command is

    make ci

It runs the model's self-test, `signoff run signoff/hailsham_mf.toml --only lock,design,bench,mutants`, the flow
through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies, the floorplan and scan targets), and `signoff run --early` on the placed database. Outputs go to
`build/`. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cell-count`, `make layout-image`.
The vectors in `tests/cases` are written by `python3 model/gen_cases.py`.
