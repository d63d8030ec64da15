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
mutants over all modules and 16 of 20 in control logic caught. The survivors and what was done about them are in
``mutants.rst``.
