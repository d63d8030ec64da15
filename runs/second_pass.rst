Second full pass
================

The second pass took the frozen RTL (commit a8481ea) to a routed GDS again, with the flow changes that the first
pass called for, then through the ECO round and ``make signoff``. Its layout is the one in ``runs/routed.png``.

Wire parasitics
---------------

The first pass's routed wires loaded their drivers far more than the flow had estimated (275 pins over 300 fF at
the slow corner). We fitted each signal net's extracted capacitance and resistance from the sign-off run of the
first pass to its routed length on each layer and its via count (``scripts/fit_layer_rc.py``, 10,611 nets of
100 um or more, median error 9.8%):

::

    Metal2: 0.1390 fF/um as read, 0.1241 fF/um nominal, 0.4373 ohm/um
    Metal3: 0.1798 fF/um as read, 0.1606 fF/um nominal, 0.4408 ohm/um
    Metal4: 0.1648 fF/um as read, 0.1472 fF/um nominal, 0.4375 ohm/um
    Metal5: 0.2444 fF/um as read, 0.2182 fF/um nominal, 0.4404 ohm/um
    Via1: 20.05 ohm a cut

The platform gives Metal5 0.086 fF/um, a third of the extracted value, and 1.4 to 6 times the extracted
resistance. Long nets go to Metal5 at global route, so the global-route repair saw them light and left them.
``flow/layer_rc.tcl`` now sets the fitted values, scaled by 1.12 at the slow corner and 0.88 at the fast one as the
sign-off extraction is, and repair keeps 20% under the slew and load limits.

Window-row channel
------------------

With the fitted values, global route of the unchanged floorplan showed the real cause. The window macros block
Metal1 to Metal4 and Metal5 runs east-west, so a net between a lane's walker channel and the centre band can
cross a window row only in the 20 um between the two macros' keep-outs or around the row's ends. In the first
pass the 917 such nets were routed 2.4 times their bounding box (0.89 for all other nets), and clock nets were
detoured in the same way, which gave 16 register clock pins 0.9 ns of slew.

We opened a 200 um channel between the two macros of each window row (``flow/floorplan.tcl``, plan and review rows
C1 to C5 in the design review) and ran both floorplans with the same flow settings up to global route.

.. list-table::
   :header-rows: 1

   * - at global route
     - macros 20 um apart
     - 200 um channel
   * - wirelength
     - 6.53 m
     - 5.77 m
   * - repair of slew and load
     - 799 buffers in 704 nets, 597 s
     - 415 buffers in 381 nets, 175 s
   * - setup before timing repair (flow's estimate, slow)
     - -1.850 ns, 2,977 endpoints
     - -0.837 ns, 111 endpoints
   * - setup after timing repair
     - -1.846 ns, 298 endpoints (``u_lane1.u_win_a_odd.u_macro/A_MEN``)
     - -0.019 ns, 1 endpoint
   * - overflow
     - none
     - none

The run without the channel was stopped after its global route. The channel run went on to the GDS.

Flow
----

``make finish`` on eight threads, 94 minutes in all (detailed routing shared the machine with a CI run for part
of its time):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - what it reported
   * - synthesis
     - 1.3
     - as in the first pass
   * - global placement, scan stitching
     - 9.2
     - eight chains of 897 and 896 flops
   * - placement repair and legalization
     - 5.2
     - 2,411 buffers in 576 nets (``test_mode`` among them), setup -0.183 ns after repair (flow's figure)
   * - clock tree
     - 3.8
     - 239 delay buffers from the tree builder, 24 removed by the balance, 4 in front of the BIST controller's
       gate, setup +0.002 ns after repair, 394 hold buffers
   * - global route
     - 13.1
     - no overflow, setup -0.019 ns after repair, 292 hold buffers, 205 antenna violations repaired
   * - detailed route
     - 52.1
     - 226 violations after the first pass, none at the end, one antenna net repaired and routed again
   * - fill, report, GDS
     - 8.5
     - 6_final.gds

The hold repair left -0.6 ns on the register block's scan-enable pins. The flow's constraints leave ``scan_en``
free; in the sign-off modes it is held at 0 (``func``, ``bist``) or 1 (``shift``), so those paths are not timed
there.

ECO round
---------

``make eco`` read the routed database with its own extraction at the slow and fast corners:

::

    ECO before: setup -0.070 ns, hold -0.601 ns, setup TNS -0.100 ns
    BIST clock: controller registers at 3.036 ns, other scan flops at 3.118 ns, 1 delay buffers added
    [INFO RSZ-0038] Inserted 10 buffers in 69 nets.
    ECO: 24 clock sink groups buffered
    ECO repaired-electrical: setup -0.073 ns, hold -0.111 ns, setup TNS -0.073 ns
    [INFO RSZ-0032] Inserted 62 hold buffers.
    ECO repaired: setup 0.050 ns, hold 0.021 ns, setup TNS 0.000 ns
    ECO: 391 nets to route again

Detailed routing of the 391 nets ended with no violation and no antenna violation.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran whole at commit e76569c. The flow's and the ECO round's results were
current, so it went straight to the sign-off run (41 minutes on eight threads, drc the longest check), the own
checks and the views. The run ended:

::

    FAIL  drc          3 of 4 items passed, 2442 s
        fail pending/*: nothing fails under the pending row hailsham_mf:drc: remove the row
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 2218 s
    OPEN  slack        53 of 63 items passed, 550 s
        fail setup/func/slow_1p08V_125C: -0.013278 ns (at least 0), u_lane0.u_search.u_selector.cur[3]$_DFFE_PN0P_/Q
             to u_lane0.u_search.u_run_detector.run_period[7]$_DFF_PN0_/D; 2 of 16886 endpoints miss, by 0.02494 ns in all
        fail hold/func/fast_1p32V_m40C: -0.068455 ns (at least 0), u_merger.tok_next_q[4]$_DFFE_PN0P_/Q to
             u_lane1.u_win_b_odd.u_macro/A_ADDR[0]; 25 of 16886 endpoints miss, by 0.3444 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.099264 ns (at least 0), u_bist_ctrl.bist_addr[0]$_DFFE_PN0P_/Q to
             u_lane0.u_collar.addr[0]$_DFF_P_/D; 35 of 17030 endpoints miss, by 0.9157 ns in all
    OPEN  electrical   24 of 28 items passed, 530 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_lane1.u_chain2.u_macro/A_BM[24] 0.5996 ns (at most 0.5952)
        fail port_buffers: 4 ports meet logic with no buffer or pad between: mbist_mode, scan_in[0], scan_in[4], scan_in[7]
    SIGNOFF FAIL hailsham_mf (not signed off): 24 passed; failed: rtl, drc, clocks, record; open: slack, electrical

The four failed checks failed only on their rows in ``signoff/pending``, which no longer matched a failure
(``nothing fails under the pending row``): the retimed list by register closed rtl, the grid's new strap offset
closed drc, the channel and the ECO round's clock-pin buffers closed clocks, and ``--record`` wrote
``runs/signoff.csv``. Those rows are removed, and ``make signoff`` ran whole again at commit 3895b3f:

::

    PASS  rtl          7 of 7 items passed, 1412 s
    PASS  lvs          12 of 12 items passed, 1915 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN hailsham_mf (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults
 The BIST controller's registers in the shift and BIST modes are the
hold paths that the ECO round cannot see, and the two setup paths miss by 13 ps.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first pass after its ECO round
     - second pass after its ECO round
   * - setup, func, slow
     - -1.96 ns, 454 endpoints
     - -0.013 ns, 2 endpoints
   * - hold, func, fast
     - -0.15 ns, 56 endpoints
     - -0.068 ns, 25 endpoints
   * - hold, shift and BIST, fast
     - -0.15 ns
     - -0.099 ns, 35 endpoints
   * - output hold, shift
     - -0.33 ns, 28 endpoints
     - met
   * - slew and load, slow
     - 115 and 103 pins over
     - 3 and 0
   * - clock pin slew, typical
     - 900 ps on 16 pins
     - within (worst 108.5 ps)
   * - clock skew over the core registers, slow (own clock report)
     - 1.85 ns
     - 0.84 ns
   * - wirelength
     - not read
     - 4.61 m
   * - power at sustained load
     - 74.8 mW
     - 72.4 mW
   * - IR drop
     - 0.56%
     - 0.52% (6.3 mV)
   * - rtl
     - 108 registers without partner
     - pass, 4 of 26,230 points on random cycles
   * - drc
     - 29 TopVia1 markers (first pass's flow layout)
     - clean (main rules)

Own checks on the ECO round's layout: scan shift passed (8 chains, 15,900 bits), the four-state run passed (no
unknown control output from cycle 12), idle and one-lane power 9.0% and 53.2%, utilization 52.45%, nothing on
TopMetal2.

Not run or not checked: the kit's extra DRC rules (``extra_rules = false``, as at a release of over 10,000 cells),
the density rules (the run notes ``density was not checked``), and the stricter IHP antenna deck from the sign-off
notes.
