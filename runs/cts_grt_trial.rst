First clock tree and global route
=================================

After the CMP_BYTES 4 placement (commit a8481ea) we ran the flow's clock-tree and global-route stages once, with
the settings in ``flow/config.mk`` as committed (4 threads, seed 42), to see what the next stages meet. The run was
not part of the landing and detailed routing was not started.

Clock tree
----------

Setup repair after the tree took the core paths from -0.297 ns to -0.039 ns (9 endpoints). Hold repair found 966
endpoints and inserted 489 hold buffers (``RSZ-0046``, ``RSZ-0032``). The flow's two-corner repair then reported a
-4.62 ns setup miss into ``u_regs.s_axil_rdata`` and could not improve it:

::

       10 |       0 |      27 |            0 |    +0.0% |  -4.620 | -274.368 | u_regs.s_axil_rdata[14]$_DFFE_PN0P_/D

Timed alone at the slow corner on the same database (``4_cts.odb``, placement parasitics, propagated clocks), the
same endpoint meets by 3.56 ns. The flow's figure is the mixed-corner latency of a generated clock that the sign-off
notes describe, so this endpoint needs a one-corner repair. The single-corner report also shows what the tree did to
balance the register block, whose clock passes the divider gate and its own gate: about 50 delay buffers in series
on the core clock root (``delaybuf_248_core_clk`` to ``delaybuf_297_core_clk``, 4.6 ns). That insertion delay is
wasted power and must go, either by clocking the register block from a gate at the same depth as the lane gates or
by leaving it out of the tree's balance.

Global route
------------

Global routing finished with no overflow on any layer:

::

    Metal2          331239         99700           30.10%             0 /  0 /  0
    Metal3          611235        214580           35.11%             0 /  0 /  0
    Metal4          797069         99926           12.54%             0 /  0 /  0
    Metal5         1011200        269914           26.69%             0 /  0 /  0
    Total          2750743        684120           24.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6005124 um

Setup with global-route parasitics was far worse than after the tree. Repair started from -5.03 ns on 855
endpoints, the worst on copy A address pins (``u_lane0.u_win_a_odd.u_macro/A_ADDR[7]``), and ended at -0.954 ns
with 53 endpoints left (``RSZ-0062 Unable to repair all setup violations``, 287 buffers, 485 cells resized, the
worst on ``u_lane0.u_win_a_even.u_macro/A_MEN``). Hold repair then found 636 endpoints and again stopped at -3.55 ns
on ``u_regs.s_axil_rdata``, the mixed-corner figure above. We did not read those paths at one corner yet, so we cannot
say how much of the miss is the mixed-corner effect and how much is the walker's address path crossing the lane.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - endpoints
     - overflow
   * - placement
     - -0.404
     - 5
     - 0.0996 (placer density)
   * - clock tree, core paths after repair
     - -0.039
     - 9
     - not routed
   * - global route, before repair
     - -5.03
     - 855
     - 0
   * - global route, after repair
     - -0.954
     - 53
     - 0
