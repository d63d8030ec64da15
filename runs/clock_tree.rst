Clock tree structure
====================

The first trial (``cts_grt_trial.rst``) left about 50 delay buffers in series in front of the register block.
Before the first full pass we built the tree alone on that trial's placed database (commit cc7ceca, 3_place.odb,
the stock tree command with ``-sink_clustering_size 8``, slow corner, placement parasitics) to find the cause.
Each build took about a minute and a half on eight threads. Arrivals are at register and macro clock pins.

.. list-table::
   :header-rows: 1

   * - build
     - clock buffers
     - delay buffers
     - distributor (ns)
     - lane search registers (ns)
     - register block (ns)
     - macros, lane 0 (ns)
   * - buffers every 100 um, delay insertion off
     - 1,698
     - 0
     - 2.31 to 2.40
     - 4.49 to 5.75
     - 2.87 to 3.41
     - not read
   * - every 250 um, delay insertion off
     - 1,466
     - 0
     - 1.73 to 1.85
     - 3.44 to 4.42
     - 2.34 to 2.87
     - 2.83 to 2.92
   * - every 250 um, delay insertion on
     - 1,472
     - 256
     - 3.66 to 3.96
     - 3.46 to 3.85
     - 5.96 to 6.50
     - 3.76 to 3.97
   * - the same, then ``flow/clock_balance.tcl``
     - 1,472
     - 227
     - 3.66 to 3.96
     - 3.46 to 3.85
     - 3.10 to 3.64
     - 3.76 to 3.97

What we read from these builds:

- With buffers every 100 um the root tree alone had 13 levels and took 2.3 ns to the first registers. Every
  250 um gave 7 levels, 1.7 ns.
- Without delay insertion the lanes' registers arrive 1.6 to 2.6 ns after the distributor, whose paths into the
  lanes would all need hold repair, while paths out of the lanes and the macros' enables lose the same in setup.
- With delay insertion the tree balances the lanes, the macros, the distributor and the merger within about
  0.5 ns, but it treats the divider's and the BIST controller's gates as registers, delays them to the
  registers' arrival and then counts their own subtrees on top. The register block came 2.9 ns after the mean.
  The cause is in the chain of 43 delay buffers in front of both gates (from ``clknet_0_clk`` to
  ``clkbuf_1_1_0_clk``).
- ``flow/clock_balance.tcl`` removes buffers from that chain, nearest the gates first, until the register block's
  mean arrival is within 0.15 ns of the other registers' mean. The flow's run removed 30 of the 43:

::

    Clock balance round 0: u_clock_divider.u_gate.u_cell registers at 6.537 ns, others at 3.546 ns, 43 delay buffers in front
    Clock balance: removing 30 delay buffers in front of u_clock_divider.u_gate.u_cell
    Clock balance round 1: u_clock_divider.u_gate.u_cell registers at 3.550 ns, others at 3.546 ns, 13 delay buffers in front

Still open:

- 227 delay buffers (sg13g2_buf_16) remain in the flow's tree (4_cts.odb of the first full pass). 171 sit inside
  the lanes' gated trees and 56 ahead of the gates or in the register block's tree, where they switch in idle too. Clocking the macros from a second lane gate, so that
  the unit gates do not wait for a tree that spans the macro rows, would remove most of the need for them. That is
  an RTL change that we have not made.
- The BIST controller's registers are not timed in the functional mode (its gate is closed by case analysis), so
  the balance cannot measure them; they move with the divider's gate, which shares the chain.
- The tree command's ``-buf_list`` and ``-balance_levels`` options changed nothing in these builds.
