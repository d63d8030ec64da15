Runs
====

One row a run that decided something. Figures at placement are from the flow's own timing with estimated
placement parasitics and ideal clocks, in ``func``, setup at the slow corner and hold at the fast one, with scan
flops, clock gates, 5% derates and 260 ps uncertainty. Overflow is the placer's density overflow at the end of
global placement. Area is the standard-cell area as placed (macros 1.826 mm2 on top).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - place, CMP_BYTES 8, density 0.60
     - before 2e2c6d0
     - detailed placement
     - -0.53
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
     - placement.rst
   * - place, CMP_BYTES 8, density 0.70, setup repair after placement
     - 2e2c6d0
     - detailed placement
     - -0.027
     - -0.074
     - -0.195
     - 0.099
     - not routed
     - 0.82
     - placement.rst
   * - place, CMP_BYTES 4 (``make ci-flow``)
     - a8481ea
     - detailed placement
     - -0.404
     - -0.468
     - -0.204
     - 0.0996
     - not routed
     - 0.82
     - placement.rst
   * - first full pass, ``make finish``, sign-off whole
     - 84683b6
     - GDS
     - -2.660
     - -747.4
     - -0.308
     - 0 (global route)
     - 0 router, 29 drc (TopVia1)
     - 1.034
     - first_pass.rst
   * - ECO round on the first pass, ``make eco``, sign-off without drc and lvs
     - 708b7d8
     - GDS
     - -1.958
     - -194.9
     - -0.148
     - 0 (global route)
     - 0 router, drc not run
     - not read
     - first_pass.rst
   * - second pass without the window-row channel, fitted wire values (stopped after global route)
     - a2f2d89
     - global route
     - -1.846 (flow's estimate)
     - -103.4 (flow's estimate)
     - not read
     - 0 (global route)
     - not routed
     - not read
     - second_pass.rst
   * - second full pass, 200 um window-row channel, ``make finish``
     - 05f1d76
     - GDS
     - -0.070 (ECO script's extraction)
     - -0.100
     - -0.601
     - 0 (global route)
     - 0 router
     - not read
     - second_pass.rst
   * - ECO round on the second pass, ``make signoff`` whole (SIGNOFF OPEN at 3895b3f)
     - e76569c
     - GDS
     - -0.013
     - -0.025
     - -0.068 (shift and BIST -0.099)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 1.024
     - second_pass.rst
   * - third pass: port and macro input buffers, macro clocks after the tree, ``make finish``
     - 1b7cdd5
     - GDS
     - -0.323 (ECO script's extraction)
     - -1.334
     - -0.481
     - 0 (global route)
     - 0 router
     - not read
     - closure.rst
   * - two ECO rounds, one session a mode, ``make signoff`` whole (SIGNOFF FAIL: 362 nets unrouted, setup on
       ``s_axis_tlast``)
     - 2c4903e
     - GDS
     - -0.192
     - -0.469
     - +0.036 (every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules), 362 opens
     - 1.031
     - closure.rst
   * - both ECO rounds again, every net routed, setup step at the slow corner alone, ``make signoff`` whole
       (SIGNOFF FAIL: slack, electrical)
     - bed0783 (ECO ac9ca1b)
     - GDS
     - -0.038
     - -0.076
     - -0.063 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 1.033
     - closure.rst
   * - third ECO round on the second's layout: diodes beside 31 SRAM inputs, no clock sink buffered, ``make
       signoff`` whole (SIGNOFF FAIL: electrical on ``wire34290``; slack passed but was still listed as pending)
     - 9fb3c50
     - GDS
     - +0.063
     - 0
     - +0.028 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 1.035
     - closure.rst
   * - fourth ECO round on the third's layout: three drivers sized on the extracted wires, ``make signoff`` whole
       (SIGNOFF PASS, every own check passed)
     - 0247a40
     - GDS
     - +0.063
     - 0
     - +0.036 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 1.035
     - closure.rst
   * - release 1.0: ``make signoff SIGNOFF_ARGS=--record`` once from a clean checkout, empty build folder (SIGNOFF
       PASS, every own check passed; ``--release`` SIGNOFF PASS; every layout file equal to the run at 0247a40)
     - 483b462
     - GDS
     - +0.063
     - 0
     - +0.036 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 1.035
     - closure.rst
   * - 1.1, first whole run: macro gates, tree built in three parts, two ECO rounds, ``make signoff`` parts on a
       development build (SIGNOFF FAIL on setup alone; own checks fail on the clock spread and late macro targets)
     - flow ca57f55, ECO 498e027
     - GDS
     - -0.098
     - -0.196
     - +0.022 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 0.978
     - clock_tree.rst
   * - 1.1, lift of the routed tree: the last ECO round alone on the first run's first-round layout, sign-off and
       own checks on a development build (SIGNOFF FAIL on setup; own checks fail on the spread at the slow corner)
     - 251ea6c (ECO)
     - GDS
     - -0.008
     - -0.010
     - +0.033 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 0.982
     - clock_tree.rst
   * - 1.1 signed off again: flow and rounds from a clean clone of bd58017 on a new machine, then ``make signoff
       SIGNOFF_ARGS=--record`` at 31acf74 with the narrowed retimed list (SIGNOFF PASS, every own check passed;
       ``runs/signoff.csv`` unchanged; ``--release`` SIGNOFF PASS at 529fc79 and at e185889)
     - 31acf74, 529fc79, e185889
     - GDS
     - +0.020
     - 0
     - +0.076 (fast, every mode)
     - 0 (global route)
     - 0 router, 0 drc (main rules)
     - 0.983
     - clock_tree.rst

From the first full pass on, WNS and TNS are sign-off's setup figures in ``func`` at the slow corner and hold is
its worst functional hold (fast corner), with extracted parasitics and propagated clocks; area is the routed
standard-cell area without fill.

Bench figures (``signoff run signoff/hailsham_mf.toml --only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - commit
     - CMP_BYTES
     - runs passed
     - in_bytes_per_kcycle (target 250 or more)
   * - f2016b8
     - 8
     - 9 of 9
     - 358
   * - a8481ea
     - 4
     - 9 of 9
     - 330

Coverage and mutants at f2016b8 (``--only coverage,mutants``): 99.4% of lines, 98.7% of branches, 27 of 30
mutants over all modules and 16 of 20 in control logic caught. At 84683b6, in the whole sign-off run, coverage was
99.43% of lines and 98.70% of branches and the mutants check passed with seven survivors. The survivors and what was done about them are in
``mutants.rst``.
