Placement at the statement's clock
==================================

We took the full design through synthesis, floorplan, scan replacement, power grid, global and detailed placement
(``make ci-flow``, 4 threads, seed 42) and read the timing at the slow corner in ``func``. The target at this stage
is a worst setup slack no worse than -0.43 ns, which is 5% of the 8.695 ns period.

First run
---------

With ``PLACE_DENSITY`` 0.60 the placed design missed by -0.53 ns. The worst paths ran from the walker's ``prev``
register in ``u_lane1`` through the candidate queue to the copy A enable, about 30 levels of logic, and the placer
had spread the lane's logic over the whole walker channel and the centre band, so the path crossed the copy rows
twice.

Fix
---

We raised ``PLACE_DENSITY`` to 0.70, so the search logic of each lane packs closer to its macros, and added a
setup repair after detailed placement (``flow/post_detail_place.tcl``). The next run placed at -0.027 ns.

Compare width 4
---------------

After ``CMP_BYTES`` was set to 4 (``size.rst``) the same flow placed at -0.404 ns. The worst path is now
``u_lane1.u_search.u_selector.cur[2]`` to ``u_lane1.u_search.u_run_detector.run_period[4]``:

::

    Startpoint: u_lane1.u_search.u_selector.cur[2]$_DFFE_PN0P_
    Endpoint: u_lane1.u_search.u_run_detector.run_period[4]$_DFF_PN0_
                                      8.48   data arrival time
                                      8.08   data required time
                                     -0.40   slack (VIOLATED)

    Placed timing (func, slow): worst setup -0.404 ns, total negative -0.468 ns, worst hold -0.447 ns
    Placed timing (func, fast): worst setup 2.520 ns, total negative 0.000 ns, worst hold -0.204 ns

Five endpoints miss. The run test reads the current bytes at ``cur`` through the byte select of the current-side
store and compares them at three shifts in the same cycle, so the path is long in logic and not in wire. Hold misses
before the clock tree are on the head macros' inputs and are repaired after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - CMP_BYTES 8, density 0.70
     - CMP_BYTES 4
   * - die (um)
     - 3058.56 x 1912.68
     - 3038.40 x 1897.56
   * - utilisation placed, with tree and repair allowance
     - 49.8%, 52.7%
     - 50.0%, 52.8%
   * - placer overflow
     - 0.099
     - 0.0996
   * - WNS / TNS (ns)
     - -0.027 / -0.074
     - -0.404 / -0.468

The placer's routability mode ended at a weighted congestion of 1.24 and inflated cells by 20.8%
(``GPL-1005``, ``GPL-1012``). A global route of the placed CMP_BYTES 8 design outside the flow found no overflow.

Not checked at this stage: IR drop, the clock tree, global routing of the CMP_BYTES 4 design. The run test path
is the first candidate for an RTL change if the margin is lost after the tree.
