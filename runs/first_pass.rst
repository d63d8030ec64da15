First full pass
===============

Commit 84683b6 took the RTL of commit a8481ea from synthesis to a routed GDS in one ``make finish`` on eight
threads (seed 42), in 2 hours 2 minutes. ``signoff run signoff/hailsham_mf.toml`` then ran whole on it, and the
project's own checks ran on the routed netlist and GDS. An ECO round on the routed database followed (``make eco``),
and sign-off ran again on its result, every layout and netlist check but drc and lvs (``-D variant=eco``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - what it reported
   * - synthesis
     - 1.3
     - 54,570 cells, 2.59 mm2 with the macros
   * - global placement, scan stitching
     - 8.0
     - 7,172 scan flops in eight chains of 897 and 896
   * - placement repair and legalization
     - 3.5
     - setup -0.414 ns after repair (flow's figure, slow corner)
   * - clock tree
     - 2.8
     - 1,472 clock buffers, 30 delay buffers removed by the balance (``clock_tree.rst``), setup +0.011 ns and hold
       -0.506 ns after repair
   * - global route
     - 46
     - no overflow; setup repair from -1.14 to -0.683 ns (24 endpoints), hold repair to -0.342 ns; 178 antenna
       violations repaired in five rounds
   * - detailed route
     - 52
     - 22,265 violations in the first pass, none after the seventh; 18 antenna violations repaired and routed again
   * - fill, report, GDS
     - 7.7
     - 6_final.gds

Global route usage, from the tool's table:

::

    Metal2          331239        108240           32.68%             0 /  0 /  0
    Metal3          611235        226423           37.04%             0 /  0 /  0
    Metal4          797069        113007           14.18%             0 /  0 /  0
    Metal5         1011200        286295           28.31%             0 /  0 /  0
    Total          2750743        733965           26.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6533409 um

Most of the global-route stage (35 of its 46 minutes) was timing repair against the router's estimates. The
setup repair stalled on the chain macros' read enable (``u_lane0.u_chain0.u_macro/B_MEN``), a path of about 30
levels from the extender's result offset that met with 0.86 ns to spare after the tree. The hold repair stalled
at -0.823 ns on scan paths whose capture flop was later in the router's estimate than after the tree.

Sign-off on the routed layout
-----------------------------

Every check but drc had ended after 35 minutes; the drc decks ran for more than two hours. Apart from rows of the old pending list that
no longer failed (since removed), these items failed:

::

    fail constant_output: 14 constant outputs not listed under [[allow]] what = "constant_output"
    fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input"
    fail slew/func/slow_1p08V_125C: 860 pins over; worst ANTENNA_499/A 7.411 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 275 pins over; worst u_lane1.u_hash.win_index[1]$_DFFE_PP_/Q 590.4 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -2.6601 ns (at least 0), u_lane0.u_collar.expect_compare$_DFF_P_/Q to
         u_lane0.u_collar.fail_map[6]$_DFF_PN0_/D; 816 of 16892 endpoints miss, by 747.4 ns in all
    fail hold/func/fast_1p32V_m40C: -0.30769 ns (at least 0), u_lane1.u_ctrl.search_clock_en$_DFF_PN0_/Q to
         u_lane1.u_run_gate.u_cell/GATE; 233 of 16892 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.9307 ns (at least 0), u_bist_ctrl.mbist_map[3]$_DFFE_PN0P_/Q to
         u_distributor.frame_err$_DFFE_PN0P_/SCD; 31 of 17030 endpoints miss
    fail slew/func/typ_1p20V_25C: 930.57 ps (at most 150), u_lane0.u_search.u_walker.last_pos[2]$_DFFE_PN0P_/CLK; 16 of 7120 pins over
    fail port_skew/bist/slow_1p08V_125C/core_clk: 1.3366 ns (at most 0.5), u_bist_ctrl.mbist_fail$_DFFE_PN0P_/CLK at 2.489, mean 3.825
    fail outputs: 5 of 119 outputs differ from the RTL: s_axil_rdata[16], s_axil_rdata[18], s_axil_rdata[19], ...
    note: 108 registers of the RTL have no partner: u_lane0.u_search.u_current_side.kind_issue[0], ...

Bench, coverage, mutants, gatesim on both netlists, equiv, crossings, antenna, placement, macros, grid, routing,
parasitics, corners, power, ir, lvs, sdc, constrained and exceptions passed. The drc decks found 29 markers, all
on TopVia1 (TV1.a 16, TV1.b 13), at the grid's vias between Metal5 and TopMetal1; two of its extra decks were still
running when this record was written.

The constant outputs and unread inputs are the register bus's fixed responses and unused address and data bits.
They are now listed under ``[[allow]]`` with their reason. The ``rtl`` check loses 108 RTL registers because
synthesis merged equal registers (the copies of ``kind_issue`` in the walker and the current side, and the bits of
``s_axil_rdata`` that only the ID register sets), and every point that depends on them stays unproved.

The routed wires carry much more capacitance than the router's estimates. 275 pins break the 300 fF limit at the
slow corner, such as the collar's ``expect_compare`` register (327 fF on its output) and the buffer after it
(430 fF, 2.7 ns slew), and those slews make the functional setup miss of -2.66 ns on ``u_lane0.u_collar``. The
``test_mode`` net was not buffered at all, because the flow's constraints hold it by case analysis, and it reaches
the clock gates with 5.7 ns of slew at the typical corner.

In the BIST and shift modes the BIST controller's registers come 1.3 ns before the mean register. The clock balance
removed buffers from a chain that its gate shares with the divider's (``clock_tree.rst``), and its registers are
not timed in the functional constraints that the flow repairs against, so neither the tree's balance nor the
flow's hold repair saw them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains, 0101 and pseudo-random (``scripts/scan_shift_sim.py``)
     - pass, 15,900 bits in 2,883 cycles
   * - four-state run after reset, one framing block (``scripts/xcheck_sim.py``)
     - fail: ``scan_out`` unknown from cycle 12, six of the eight chain tails have no reset
   * - idle and one-lane power (``scripts/power_ratios.py``)
     - pass: idle 8.8% of full-load cell power (limit 15%), one lane 53.2% of full load (limit 60%); full load
       75.1 mW (51.2 mW cells, 23.9 mW macros), typical corner
   * - utilization (``scripts/check_utilization.tcl``)
     - pass, 52.64% against 53%
   * - TopMetal2 in the GDS (``scripts/check_topmetal2.py``)
     - pass, no shape among 119,642,585
   * - clock insertion and skew (``scripts/clock_report.tcl``)
     - slow corner: lanes 3.62 to 5.34 ns, shared part 3.49 to 3.90 ns, macros 4.12 to 4.50 ns, register block
       3.22 to 3.26 ns; skew over every core_clk register 1.85 ns (1.31 at typical, 0.87 at fast)

The lanes' clock skew grew from 0.46 and 0.72 ns after the tree (placement estimates) to 1.67 and 1.72 ns with
extracted wires. The latest register, ``u_lane1.u_search.u_run_detector.run_pos[1]``, sits behind the run gate,
whose clock passes nine of the tree builder's delay buffers.

ECO round
---------

``flow/eco.tcl`` read the routed database with its own extraction at the slow and fast corners, added 15 delay
buffers in front of the BIST controller's clock gate, repaired slew and load with ``test_mode`` free, then
functional setup and hold, and routed the 3,638 touched nets again. It took about 50 minutes, half of them in
detailed routing.

::

    ECO before: setup -2.741 ns, hold -0.454 ns, setup TNS -955.079 ns
    ECO: BIST controller registers at 2.660 ns, others at 4.209 ns, 15 delay buffers added
    [INFO RSZ-0038] Inserted 205 buffers in 541 nets.
    ECO repaired-electrical: setup -2.487 ns, hold -0.226 ns, setup TNS -728.054 ns
    ECO repaired: setup -1.747 ns, hold 0.021 ns, setup TNS -87.625 ns

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first pass
     - after the ECO round
   * - setup, func, slow
     - -2.66 ns, 816 endpoints, -747 ns in all
     - -1.96 ns, 454 endpoints, -195 ns in all
   * - hold, func, fast
     - -0.31 ns, 233 endpoints
     - -0.15 ns, 56 endpoints
   * - hold, shift, slow
     - -0.93 ns, 31 endpoints
     - -0.06 ns, 1 endpoint
   * - output hold, shift, slow
     - -0.65 ns, 29 endpoints
     - -0.26 ns, 27 endpoints
   * - slew and load, slow
     - 860 and 275 pins over
     - 115 and 103 pins over
   * - BIST port skew, slow
     - 1.34 ns (limit 0.5)
     - within
   * - antenna
     - clean
     - 4 nets (ratios up to 607)
   * - IR drop
     - pass
     - 0.56% (6.7 mV) at 74.8 mW
   * - idle and one-lane power (own check)
     - 8.8% and 53.2%
     - 9.3% and 53.4%

The worst setup path after the round runs from ``u_lane0.u_search.u_walker.state[1]`` to the extender's ``op1``.
The repair with extracted parasitics only resized cells and swapped pins (647 and 240) and inserted no buffer, so
the long paths keep their wires. The remaining antenna violations need more repair rounds than the script's one.
Shift hold is not repaired by the round, because OpenSTA cannot take the shift constraints after the functional
ones in one session (a port's delay with a reference pin cannot be replaced).

Next pass
---------

- ``flow/scan_stitch.tcl`` now ends each chain on its last flop with a reset, so that ``scan_out`` is known after
  reset. It was tried on the placed database (every tail a flop with a reset) but not yet in a routed layout.
- Still to do in the flow: the BIST controller's clock delay, the buffering of ``test_mode``, and repair at global
  route with slew and load margins, so that the routed wires' extra load does not break the limits.
