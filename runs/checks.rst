Project checks seen to fail
===========================

Each check that the project writes was run once on a deliberately broken input, outside the repository, to see it
fail. The lines are the checks' own output. Two checks have not yet been seen to fail on a bad input, and they are
listed after the table.

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - output
   * - ``flow/check_macros.tcl``
     - chain1 moved onto chain0
     - ``[ERROR FLW-0920] 1 macro placement problems.``
   * - ``flow/check_supply.tcl``
     - VDDARRAY! of ``u_lane0.u_head`` disconnected
     - ``[ERROR FLW-0930] 1 supply connection problems.``
   * - ``flow/floorplan.tcl``
     - utilisation raised to 68%
     - ``[ERROR FLW-0902] Centre band is 293.6 um high, below 300 um: the core is too short for the bands.``
   * - ``scripts/check_constraints.tcl``
     - a port name misspelt (``m_axis_tredy``)
     - ``Constraint check (func): SDC message: [WARNING STA-0366] port 'm_axis_tredy' not found.`` then ``FAIL``
   * - ``scripts/check_constraints.tcl``
     - the ``m_axis`` output delays removed
     - ``Constraint check (func): FAIL, 75 lines above.``
   * - ``scripts/check_floorplan.tcl``
     - a copy A macro turned and moved, a pin on the wrong edge, a cell in a keep-out
     - ``Floorplan check: FAIL: u_lane0 u_win_a_even pins face north (MX), wanted south`` and six more
   * - ``scripts/check_floorplan.tcl``, scan chains
     - a copy of the placed database of bd58017 with the SCD pin of chain 5's flop at position 400 cut; separately,
       the same with the SCE pin of chain 2's flop at position 100 cut as well
     - ``Floorplan check: FAIL: scan chain 5: 400 flops from scan_in[5] to scan_out[5], wanted 896; after 400 flops
       the chain reaches no scan flop``, ``FAIL: 7173 scan flops, 6677 on the chains, 496 off every chain`` and
       ``FAIL: 1 scan data pins unconnected``; with the second cut also ``1 scan enable pins not on scan_en
       through buffers`` (exit 1 on both). The good database passes with eight chains of 897 and 896 flops
   * - ``scripts/check_constraints.tcl``, scan pins
     - the second broken database above, shift mode
     - ``Constraint check (shift): 2 unconnected scan pins`` with both pins named, then ``FAIL, 2 problems
       above.``
   * - ``scripts/placed_timing.tcl``
     - period cut to 7 ns
     - ``Placed timing: FAIL, setup -1.722 ns is below the placement target -0.43 ns.`` Again with the
       fitted wire values and both corners in one session (commit after 05f1d76): ``Placed timing: FAIL, setup
       -1.886 ns is below the placement target -0.43 ns.``
   * - ``scripts/count_cells.py``
     - an RTL file with a syntax error
     - ``count_cells: yosys failed`` (exit 1)
   * - ``scripts/layout_image.py``
     - a missing DEF
     - exit 1
   * - ``model/test_model.py``
     - the model's tie-break changed from ``>`` to ``>=``, and separately its hash changed
     - ``test_vector_files`` fails on both
   * - testbench, ``s_axil_aresetn`` pulse length
     - a register-bus reset of three core cycles in the registers run
     - ``BENCH FAIL at 999844.3 ns (cycle 114978): s_axil_aresetn low for fewer than four core cycles``
   * - ``scripts/scan_shift_sim.py``
     - chain 3 listed two flops short; separately, SCD of chain 5 position 400 cut
     - ``SCAN FAIL`` on chain 3 from cycle 1857 (498 bits), and on chain 5 from cycle 897 (973 bits)
   * - ``scripts/scan_shift_sim.py``, chain list against the netlist
     - the chain list of the placed database of bd58017 with the last flop of chain 7 left out
     - ``SCAN FAIL: 1 scan flops of the netlist are on no chain of .../chains_short.txt, the first
       u_lane1.u_hash.fill_count[5]$_DFFE_PN0P_`` (exit 1)
   * - ``scripts/xcheck_sim.py``
     - reset pin of the ``m_axis_tvalid`` flop tied to X
     - ``m_axis_tvalid`` unknown from cycle 3403, and the block never ends
   * - ``scripts/power_ratios.py``
     - one-lane limit set to 50% for the run; separately, a missing netlist and renamed nets in the activity
     - ``53.2% (limit 50%) FAIL``; ``POWER RATIOS: FAIL, missing netlist``; 31,404 of 61,797 nets without activity
   * - ``scripts/check_utilization.tcl``
     - limit set to 52.5% for the run
     - ``Utilization check: FAIL``
   * - ``scripts/check_topmetal2.py``
     - a test GDS with one TopMetal2 shape placed three times, a pin and a label
     - ``FAIL`` with 134/0 drawing 3, 134/2 pin 1, 134/25 text 1
   * - ``scripts/clock_report.tcl``
     - constraints without clocks
     - ``FAIL, no register clock pin has an arrival``
   * - ``scripts/clock_report.tcl``
     - the 97 ``u_distributor`` flops removed from a copy of the database
     - ``Clock report: FAIL, group u_distributor has no clock pin.`` (exit 1)
   * - ``scripts/clock_summary.py``
     - one clock report cut short and another deleted
     - ``... has no macro rows`` and ``... is missing`` (exit 1)
   * - ``scripts/views.tcl``, ``scripts/views_manifest.py``
     - 14 broken copies of the hand-off views, one fault each, among them a LEF without a VDD tap, a TopMetal2
       shape, a netlist, a SPEF and a GDS cut short, a reference pin renamed and a case-analysis line removed
     - failed in all 14
   * - ``scripts/integration_tables.py``
     - a broken copy of the views it reads
     - failed
   * - ``scripts/antenna_strict.py``
     - a GDS drawn with the klayout module, three gates with long Metal1 wires
     - ``Antenna check (strict): FAIL, 2 gates over 220``, the ratio of 210 listed as ``stands``. The kit's own deck
       missed the gate whose driver joins on Metal2
   * - ``scripts/antenna_strict.py``
     - a report database cut short, one without a rule category, a missing one, a kit deck changed so that a
       substitution applies to no line, a time-out of 1 s, the GDS changed during the run, and the GDS gone at the
       net tracing
     - ``FAIL`` naming the cause in each, for the deck ``changed 0 lines of the kit deck, expected exactly 1``
   * - ``scripts/power_ratios.py``, IR step (``scripts/ir_report.tcl``)
     - IR limit set to 0.1% (``--ir-limit 0.001``); separately, ``--ir-sources`` pointing at an empty folder
     - ``FAIL`` on both rails, then ``IR DROP: FAIL`` (exit 1); ``[ERROR PSM-0089] Unable to open
       .../taps_VDD.vsrc.``, then ``IR DROP: FAIL, openroad exited with 1`` (exit 1)
   * - ``scripts/bist_fault_sim.py``
     - a copy of the final netlist with the D input of ``\u_lane1.u_collar.fail_map[3]$_DFF_PN0_`` tied to 1'b0;
       separately, a missing netlist and a wrong ``PDK_ROOT``
     - both faults on ``u_lane1.u_chain2`` fail with ``mbist_fail 0 map 0000, expected mbist_done 1 mbist_fail 1
       map 0800`` (exit 1); ``missing input`` (exit 1) on the other two
   * - testbench, reset pulse assertions
     - a register-bus reset of three core cycles
     - ``Assertion failed in hailsham_mf_tb.reset_pulse_length.axil_reset_min_pulse``
   * - testbench, ``head_fill_first_beat``
     - the first-beat window tightened
     - the assertion fires
   * - testbench, cycle records
     - a cycle record missing
     - ``cycle record ... missing or malformed``
   * - ``scripts/record_cycles.py``
     - a missing testbench binary; separately, a run that fails
     - ``RECORD FAIL`` (exit 1) on both

Not yet shown to fail on a bad input:

- ``scripts/spef.tcl``, the parasitics of one corner for the ECO round. It stops when the SPEF has no header or no
  net. Its first version read only the first 200 kB and failed on a good SPEF, whose name map runs longer. That
  was a fault of the check, and it now reads until the first net. A broken SPEF has not been tried.
- ``scripts/eco_timing.tcl``. It stops with ``ECO timing: no slack read`` when the report gives no slack, which
  has not yet been provoked.

The supply check also failed once on the real design: 9,372 supply pins of buffers added in global placement
were unconnected, and ``global_connect`` was added to the hook that follows placement.
