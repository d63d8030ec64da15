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

Release 1.0
-----------

We recorded the clock tree of release 1.0 (commit 483b462) from the databases of the release run (*Closure*,
section *Release run*): ``base/4_cts.odb``, written after the tree builder and ``flow/post_cts.tcl``, and
``eco/6_final.odb``, the final layout after the four ECO rounds. ``scripts/clock_tree_record.tcl`` reads one
database at one corner the way the clock report does, with ``constraints/func.sdc`` and propagated clocks. It
takes placement parasitics for ``4_cts.odb`` and OpenRCX parasitics scaled to the corner for the routed database.
The clock nets are traced from port ``clk`` through buffers and the gates' CLK to GCLK arcs, and every clock pin
goes to its unit and to the innermost gate of its own unit. ``scripts/clock_tree_counts.tcl`` compares the
instance sets of the databases stage by stage. The figures below were made by these commands, run from the
repository root with ``results`` set to the release run's ``build/flow/results/ihp-sg13g2/hailsham_mf``:

::

    HMF_DB=$results/base/4_cts.odb HMF_CORNER=slow HMF_REPORT=clock_tree_4_cts_slow.txt \
      openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_record.tcl
    for corner in slow typ fast; do
      HMF_DB=$results/eco/6_final.odb HMF_CORNER=$corner HMF_REPORT=clock_tree_eco_$corner.txt \
        openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_record.tcl
    done
    HMF_DBS="$results/base/3_place.odb $results/base/4_cts.odb $results/base/5_1_grt.odb $results/base/6_final.odb
      $results/eco1/6_final.odb $results/eco2/6_final.odb $results/eco3/6_final.odb $results/eco/6_final.odb" \
      HMF_REPORT=clock_tree_counts.txt openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree_counts.tcl

Two sessions ran at a time on two threads each. A record took about half a minute on ``4_cts.odb`` and under two
minutes on ``eco/6_final.odb`` with its extraction, and each ended ``Clock tree record: PASS``. The counts took
about a minute for the eight databases. With ``HMF_DB`` naming a database that does not exist, the record stopped
before reading anything, with exit status 1 and

::

    Clock tree record: database .../no_such_database.odb is missing or unreadable

A file that is not a database and an unknown corner stop it the same way, and the counting script fails in the
same way on a missing database.

The record agrees with the release run's clock report. At the slow corner the register rows of each lane in the
table below average 3.731 and 3.734 ns over 3,093 registers, the merger reads 3.166 ns, the register block 3.179 ns over its 34 pins and
the shared registers 3.620 ns, as in the report's functional mode. The BIST controller is read with
``mbist_mode`` free, as ``flow/post_cts.tcl`` times it, since the functional constraints stop its clock at its
gate. Its 3.690 ns is the report's figure in the shift and BIST modes.

Insertion delay by group
~~~~~~~~~~~~~~~~~~~~~~~~

Mean late arrival in ns at the clock pins. The macro rows hold the A_CLK and B_CLK pins, the macro BIST rows the
A_BIST_CLK and B_BIST_CLK pins, which the clock report leaves out. Ungated registers of a lane are clocked from
the tree on port ``clk`` without any gate, and the register block's ungated register (``request_q``) is behind the
divider's gate alone. The first column is ``4_cts.odb``, the others ``eco/6_final.odb``.

================  ====  ====================  ==========  =====  ===============  =====  =====
group             pins  gates above           4_cts slow  slow   slow min to max  typ    fast
================  ====  ====================  ==========  =====  ===============  =====  =====
lane0 ungated     30    none                  3.352       3.310  3.270 to 3.533   2.093  1.422
lane0 hash        261   lane > hash           3.626       3.791  3.657 to 3.908   2.413  1.603
lane0 walk        2035  lane > walk           3.514       3.696  3.525 to 3.963   2.349  1.550
lane0 run         55    lane > run            3.566       4.016  4.000 to 4.029   2.550  1.687
lane0 drain       200   lane > drain          3.793       3.925  3.900 to 3.960   2.509  1.672
lane0 collar      512   lane > collar         3.831       3.759  3.365 to 4.330   2.411  1.599
lane0 macros      12    lane                  3.730       3.800  3.510 to 4.321   2.407  1.612
lane0 macro BIST  12    lane                  3.755       3.842  3.647 to 4.321   2.432  1.629
lane1 ungated     30    none                  3.343       3.319  3.289 to 3.537   2.097  1.424
lane1 hash        261   lane > hash           3.495       3.791  3.627 to 3.933   2.417  1.607
lane1 walk        2035  lane > walk           3.677       3.769  3.561 to 4.044   2.386  1.571
lane1 run         55    lane > run            3.549       4.071  4.066 to 4.075   2.595  1.724
lane1 drain       200   lane > drain          3.689       3.971  3.947 to 4.215   2.540  1.691
lane1 collar      512   lane > collar         3.430       3.461  3.257 to 3.655   2.203  1.457
lane1 macros      12    lane                  3.644       3.817  3.629 to 4.009   2.416  1.618
lane1 macro BIST  12    lane                  3.709       3.959  3.634 to 5.089   2.512  1.686
u_distributor     97    none                  3.365       3.313  3.240 to 3.678   2.096  1.425
u_merger          797   merger                3.501       3.166  3.023 to 3.213   1.999  1.353
u_regs            33    clock_divider > regs  3.524       3.180  3.168 to 3.189   2.040  1.384
u_regs ungated    1     clock_divider         3.490       3.142  3.142 to 3.142   2.011  1.374
u_bist_ctrl       52    bist_ctrl             3.443       3.690  3.677 to 3.705   2.359  1.613
shared            6     none                  3.595       3.620  3.436 to 3.677   2.299  1.558
================  ====  ====================  ==========  =====  ===============  =====  =====

Where the delay builds up at the slow corner on ``eco/6_final.odb``, from the mean arrival at each stage: up to
the CLK pin of the first gate, inside the gates (CLK to GCLK, both gates for a unit of a lane), from the lane
gate's GCLK to the unit gate's CLK, and from the innermost GCLK to the pins. The last two columns give the mean
number of buffers above the first gate, between the gates and below the innermost gate, and how many of them are
delay buffers.

================  =======  ========  =======  =====  ========  =============
group             to gate  in gates  between  below  buffers   delay buffers
================  =======  ========  =======  =====  ========  =============
lane0 ungated     -        -         -        -      26/0/0    18/0/0
lane0 hash        1.192    0.535     1.297    0.767  4/9/5     0/4/0
lane0 walk        1.192    0.546     0.880    1.078  4/5/7     0/0/0
lane0 run         1.192    0.534     1.942    0.348  4/13/2    0/8/0
lane0 drain       1.192    0.543     1.650    0.539  4/12/3    0/7/0
lane0 collar      1.192    0.563     0.622    1.381  4/4/7     0/0/0
lane0 macros      1.192    0.326     -        2.281  4/0/19    0/0/14
lane1 ungated     -        -         -        -      26/0/0    18/0/0
lane1 hash        1.202    0.539     1.292    0.758  4/9/5     0/4/0
lane1 walk        1.202    0.661     0.756    1.150  4/5/7     0/1/0
lane1 run         1.202    0.584     1.944    0.341  4/13/2    0/9/0
lane1 drain       1.202    0.548     1.672    0.548  4/12/3    0/7/0
lane1 collar      1.202    0.553     0.605    1.101  4/4/7     0/0/0
lane1 macros      1.202    0.329     -        2.286  4/0/19.3  0/0/14.3
u_distributor     -        -         -        -      26.1/0/0  18/0/0
u_merger          2.191    0.203     -        0.772  17/0/5    15/0/0
u_regs            2.030    0.507     0.304    0.340  15/2/2    12/0/0
u_bist_ctrl       3.059    0.228     -        0.403  25/0/2    23/0/0
shared            -        -         -        -      26.8/0/0  18/0/0
================  =======  ========  =======  =====  ========  =============

The same split at the typical and fast corners (``eco/6_final.odb``):

================  ===========  ========  =======  =====  ============  ========  =======  =====
group             typ to gate  in gates  between  below  fast to gate  in gates  between  below
================  ===========  ========  =======  =====  ============  ========  =======  =====
lane0 hash        0.759        0.339     0.829    0.486  0.494         0.223     0.560    0.325
lane0 walk        0.759        0.345     0.562    0.683  0.494         0.226     0.372    0.457
lane0 run         0.759        0.339     1.230    0.222  0.494         0.223     0.823    0.147
lane0 drain       0.759        0.344     1.054    0.352  0.494         0.226     0.716    0.237
lane0 collar      0.759        0.356     0.395    0.901  0.494         0.231     0.263    0.610
lane0 macros      0.759        0.203     -        1.445  0.494         0.130     -        0.988
lane1 hash        0.767        0.342     0.826    0.482  0.500         0.225     0.558    0.323
lane1 walk        0.767        0.410     0.479    0.730  0.500         0.261     0.320    0.490
lane1 run         0.767        0.371     1.240    0.217  0.500         0.239     0.842    0.143
lane1 drain       0.767        0.347     1.070    0.356  0.500         0.228     0.725    0.238
lane1 collar      0.767        0.350     0.384    0.703  0.500         0.229     0.256    0.472
lane1 macros      0.767        0.205     -        1.444  0.500         0.132     -        0.987
u_merger          1.373        0.133     -        0.493  0.930         0.091     -        0.331
u_regs            1.300        0.331     0.192    0.217  0.889         0.225     0.127    0.143
u_bist_ctrl       1.952        0.147     -        0.260  1.344         0.099     -        0.171
================  ===========  ========  =======  =====  ============  ========  =======  =====

What we read from these tables:

- The lanes' units reach their lane gate 1.19 to 1.20 ns after the edge at port ``clk``, through four buffers.
  Two of them are ECO clock buffers that the first and second rounds placed in front of both lane gates. On
  ``4_cts.odb``, before them, the lane gates came at 1.06 to 1.14 ns through two buffers.
- Each gate cell (``sg13g2_slgcp_1``) takes 0.20 to 0.33 ns at the slow corner, and a unit of a lane passes two.
- The units are balanced between the lane gate and the unit gate. Run waits 1.94 ns there behind 8 or 9 delay
  buffers, drain 1.65 to 1.67 ns behind 7, hash 1.29 to 1.30 ns behind 4, and walk and collar, whose own trees
  are the deepest, 0.61 to 0.88 ns.
- The macros are 2.28 to 2.29 ns below the lane gate, through about 19 buffers of which 14 are delay buffers. The
  BIST clock pin ``u_lane1.u_win_b_odd.u_macro/A_BIST_CLK`` arrives at 5.09 ns, behind six delay buffers and its
  own macro clock buffer (``macro_clock_22``).
- The merger, the register block and the BIST controller wait 2.19, 2.03 and 3.06 ns for their first gate, behind
  15, 12 and 23 delay buffers, and then take 0.98, 1.15 and 0.63 ns through their gates and subtrees.
- The ungated registers (the distributor, 30 in each lane and the shared ones) take their whole 3.31 to 3.62 ns
  in the tree on port ``clk``, 18 of their 26 to 27 buffers being delay buffers at its top.
- Lane 0's collar has the widest spread, 0.97 ns at the slow corner (1.20 ns on ``4_cts.odb``). Seven of its
  tree buffers and one dummy load are placed between y 971 and 1,557 um, in lane 1's half of the die, while every
  clock pin below the collar gate lies between y 270 and 935 um.

Buffers that only add delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record lists the tree builder's delay buffers, the BIST delay buffers of the flow and of the ECO, the ECO's
clock buffers and every clock buffer that drives exactly one load, each with its master, its own delay, the
groups below it and its position. A buffer is ahead of the gates when it has no gate above it and a gate below
it, so that it switches while the gates are closed. One on the ungated tree has no gate above or below and
switches always. By kind and position on ``eco/6_final.odb`` (every delay buffer is ``sg13g2_buf_16``, every ECO
clock buffer and macro clock buffer ``sg13g2_buf_8``):

=================================  =====  =======  =======  ======
kind                               ahead  ungated  between  behind
=================================  =====  =======  =======  ======
tree delay buffers                 28     18       38       110
flow BIST delay buffers            4      0        0        0
ECO BIST delay buffers             6      0        0        0
ECO clock buffers                  3      4        6        14
tree buffers with one load         0      5        6        15
macro clock buffers with one load  0      0        0        9
=================================  =====  =======  =======  ======

The tree delay buffers sit in the same places on ``4_cts.odb`` (28, 18, 38 and 110), and so do the 4 flow BIST
delay buffers. It has 3, 6 and 15 tree buffers with one load on the ungated tree, between the gates and behind
them, and the same 9 macro clock buffers. While every gate is closed, the 41 delay and ECO buffers ahead of the
gates and the 22 on the ungated tree still switch. The longest chains of
buffers with one load each, from the record at the slow corner:

::

    chain 1   19  delaybuf_217_core_clk .. clkbuf_regs_0_core_clk  (18 tree delay, 1 tree)    2.246  ungated,
                  above none  serves u_distributor 97, lane0 ungated 30, lane1 ungated 30, 1 more
    chain 2   15  delaybuf_166_core_clk .. delaybuf_180_core_clk  (15 tree delay)    1.660  ahead, above none
                  serves u_merger 797
    chain 3   12  delaybuf_181_core_clk .. delaybuf_192_core_clk  (12 tree delay)    1.225  ahead, above none
                  serves u_bist_ctrl 52, u_regs 33, u_regs ungated 1
    chain 4   12  delaybuf_122_core_clk .. delaybuf_133_core_clk  (12 tree delay)    1.247  behind, above lane
                  serves lane1 macros 2, lane1 macro BIST 1
    chain 7   11  delaybuf_0_core_clk .. eco_bist_delay_034530  (1 tree delay, 4 flow BIST delay, 6 ECO BIST delay)
                  1.230  ahead, above none  serves u_bist_ctrl 52
    chain 10   7  delaybuf_17_core_clk .. delaybuf_23_core_clk  (7 tree delay)    0.958  between, above lane
                  serves lane0 run 55, lane0 macros 1, lane0 macro BIST 1

Behind the lane gates, 12 chains of 4 to 12 delay buffers lead to macros alone, and chains of 7 (run), 5 and 6
(drain) and 3 (hash) lead to the unit gates. The two ECO clock buffers in front of both lane gates
(``eco_clock_slew_1434088`` and ``eco_clock_slew_034292``) add 0.43 ns of their own ahead of the gates.

Subtrees across the macro rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 macros stand in six rows: the chain and head macros of each lane along the bottom and top edges (rows 1 and
6, y 34 to 254 um and 1,644 to 1,864 um) and the window macros in two rows per lane (rows 2 and 3 at y 434 to 675
um for lane 0, rows 4 and 5 at y 1,222 to 1,464 um for lane 1). On ``eco/6_final.odb``, 48 of the 1,769 clock
nets have loads below and above a row. All of them cross the window rows and none the edge rows. By the subtree
they belong to:

===================================  ====  ==========  ================
subtree                              nets  rows        routed wire (mm)
===================================  ====  ==========  ================
lane 0 collar                        9     2, 3, 4, 5  12.78
lane 0 walk                          9     2, 3        9.13
lane 1 walk                          8     4, 5        8.38
delay buffer nets to macros and run  5     2 to 5      7.04
lane 0 above the unit gates          4     2, 3        3.64
lane 1 collar                        4     4, 5        3.81
lane 1 above the unit gates          3     4, 5        3.03
top of the tree, ECO net included    3     2 to 5      4.49
lane 0 hash                          2     2, 3        1.45
ungated tree                         1     4, 5        1.28
===================================  ====  ==========  ================

Their routed wire adds up to 55.0 mm. The longest is ``clknet_4_14__leaf_u_lane0.clk_collar``, 3,180 um for six
loads across rows 2 and 3. The net in front of both lane gates (``eco_clock_slew_net_034285``) runs 1,658 um
across rows 2 to 5. ``4_cts.odb`` has the same 48 nets, apart from the top of the tree, where the net that the ECO
later buffered (``clknet_1_0_0_clk``) spans rows 2 to 5. The clock pins below each lane gate and below its hash,
walk and collar gates lie on both sides of the lane's window rows, and those below the merger's gate on both
sides of rows 4 and 5. The drain and run gates, the divider, the register block and the BIST controller keep to
one side.

Counts by stage
~~~~~~~~~~~~~~~

From ``scripts/clock_tree_counts.tcl`` on the release run's databases:

===============================  =======  =====  =======  =======  ====  ====  ====  ====
cells                            3_place  4_cts  5_1_grt  6_final  eco1  eco2  eco3  eco
===============================  =======  =====  =======  =======  ====  ====  ====  ====
tree buffers (clkbuf_*)          0        1498   1498     1498     1498  1498  1498  1498
tree delay buffers (delaybuf_*)  0        194    194      194      194   194   194   194
flow BIST delay buffers          0        4      4        4        4     4     4     4
flow macro clock buffers         0        23     23       23       23    23    23    23
ECO BIST delay buffers           0        0      0        0        1     5     6     6
ECO clock buffers                0        0      0        0        26    27    27    27
all clock buffers                0        1719   1719     1719     1746  1751  1752  1752
dummy loads (clkload*)           0        469    469      469      469   469   469   469
clock gates                      16       16     16       16       16    16    16    16
hold cells                       0        840    1102     1102     1287  1524  1628  1632
tie cells                        7491     7491   7491     7491     7491  7491  7491  7491
===============================  =======  =====  =======  =======  ====  ====  ====  ====

From one database to the next no clock buffer, delay buffer or dummy load was removed or resized, and no hold
cell was removed. The tree step added every tree buffer, and its log shows why 194 delay buffers are left of the
239 that the builder put in:

::

    [INFO CTS-0037] Total number of delay buffers: 239
    Clock balance: removing 24 delay buffers in front of u_clock_divider.u_gate.u_cell
    Macro clocks: removing 19 delay buffers: delaybuf_40_core_clk delaybuf_54_core_clk ...
    Macro clocks: removing 2 delay buffers: delaybuf_52_core_clk delaybuf_145_core_clk

The hold cells are all ``sg13g2_dlygate4sd3_1`` but two, which are the two that changed size: ``hold32746``
became ``sg13g2_buf_2`` in the global route's repair and ``hold33382`` became ``sg13g2_buf_1`` in the last round.
The tree step's log closes its repair with ``Inserted 133 hold buffers``, while ``4_cts.odb`` holds 840 hold cells
more than ``3_place.odb``. The repair's iteration table restarts its buffer count three times, so the figures
here come from the databases. The global route's repair reports 262, as counted. The ECO rounds added 185, 237, 104 and 4 hold cells, and their clock buffers came from
the clock pin slew step (26 in the first round, 1 in the second) and the BIST clock delay (1, 4 and 1 in the first
three rounds).

Not covered
~~~~~~~~~~~

- The record ran only on ``4_cts.odb`` at the slow corner and on ``eco/6_final.odb`` at the three corners, in the
  functional mode. ``5_1_grt.odb``, ``base/6_final.odb`` and the first three rounds' layouts enter the counts
  alone, and the shift and BIST modes were not recorded.
- ``4_cts.odb`` is read with the platform's placement RC, as the clock report reads an unrouted database, while the
  tree step used ``flow/layer_rc.tcl``. Its column does not reproduce the tree step's own line

  ::

      Clock balance round 1: u_clock_divider.u_gate.u_cell registers at 3.083 ns, others at 3.033 ns, 12 delay buffers in front

  and it sets an estimate beside extraction when compared with the routed columns.
- The positions are read from the tree's structure. They say which buffers can switch while a gate is closed, not
  how often the gates close. Twelve antenna cells on clock nets of the final layout are left out of the loads.
- The wire lengths are summed from the routed wire paths of each net. On ``base/5_2_route.odb`` that sum over every
  signal net gave 4,614,080 um, the detailed router's own total, which is the only check made of it.

Macro gates and the tree built in three parts
---------------------------------------------

The reading above showed where the delay of release 1.0 builds up: the lane gate's tree ran across the macro
rows to the macros and the five unit gates together, so the unit gates waited behind delay buffers, and 85
delay buffers sat where they switch while the gates they feed are closed. The tree builder had also made every
buffer the kit's largest. We changed three things.

- RTL: a macro gate in each lane at the root, with the lane gate's enable, clocks the lane's macros
  (commit aed016a). The lane gate now drives the five unit gates only.
- The tree builder gets buf_4 cluster buffers, buf_4 and buf_8 segments and no dummy loads
  (``flow/config.mk``).
- ``flow/clock_tree.tcl`` after the tree: the tree builder's delay buffers that lead only to gates or sit on
  the ungated tree are removed, clock pins over 0.15 ns of slew (gates 0.10 ns) at the slow corner are buffered,
  and each group of sinks behind a gate that drives no other gate, the root's ungated registers included, is
  delayed behind its gate with sg13g2_buf_2 to the latest group's mean within 50 ps.

The last round of the ECO then balances the groups behind the gates again on the extracted wires and buffers
the clock pins that routing left over the same limits (``scripts/eco_clock.tcl``).

First run
~~~~~~~~~

The flow ran at commit ca57f55 with the tree step's balance as reworked in commit 498e027 (the same procedure,
split so that the ECO can call it). In the tree step the balance removed 90 of the tree builder's delay buffers,
kept 4 behind gates, buffered 19 groups of clock pins and put in 137 delay buffers behind the gates:

::

    Clock tree: 90 delay buffers ahead of clock gates or on the ungated tree removed, 4 behind gates kept
    Clock tree: 19 clock pin groups buffered
    Clock tree round 0: u_merger.u_gate.u_cell at 2.164 ns, target 3.397 ns, 10 delay buffers in
    Clock tree: group u_merger.u_gate.u_cell                 797 pins, mean 3.350 ns
    Clock tree: group u_lane1.u_walk_gate.u_cell            2035 pins, mean 3.364 ns

Every group's mean came within 3.345 to 3.438 ns at the slow corner on the flow's wire estimates. The tree step
inserted 17 hold buffers (840 in release 1.0), and global routing 5. The clock tree record of the flow's routed
layout (``base/6_final.odb``, extracted) reads:

===============================  ==============  ==============  ===================
target (functional mode)         release 1.0     flow's layout   limit
===============================  ==============  ==============  ===================
spread, slow corner              1.306 ns        0.997 ns        0.5 ns
macro late on its fan-in, slow   0.718 ns        0.539 ns        0.25 ns
delay buffers ahead of gates     85              0               0
gate clock pin slew, typical     0.243 ns        0.035 ns        0.150 ns
===============================  ==============  ==============  ===================

Routing moved the groups apart again. The merger's mean came to 3.190 ns and lane 1's macros to 3.676 ns
against a register mean of 3.447 ns, and inside the groups that span a window macro row the spread grew to
0.51 to 0.53 ns (walk) and 0.65 to 0.75 ns (collar). The collar's and walk's leaf nets across the rows are
routed around them, up to five times their bounding box (``clknet_2_2_0_u_lane0.clk_collar``, 1,194 um of wire
for a 237 by 272 um box). Seven register clock pins were over 150 ps at the typical corner (worst 0.318 ns at
``u_lane1.u_ctrl.search_depth[0]``), which the last ECO round now buffers.

The two ECO rounds (``flow/eco_round.py`` at commit 498e027) then ran on that layout. The last round's clock
step read the groups on the first round's extraction and moved seven of them, and buffered eight groups of clock
pins that routing had left over the limits:

::

    ECO clock: mean register clock arrival 3.451 ns
    Clock tree round 0: u_merger.u_gate.u_cell at 3.194 ns, target 3.451 ns, 2 delay buffers in
    Clock tree round 0: u_lane1.u_macro_gate.u_cell at 3.680 ns, target 3.451 ns, 2 delay buffers out
    Clock tree: 8 clock pin groups buffered
    ECO clock: 15 clock nets to route again

The clock tree record of the final layout (``eco/6_final.odb``, extracted, ``make own-checks`` reads the same):

===============================  ==============  ==============  ==============  ===================
target (functional mode)         release 1.0     flow's layout   final layout    limit
===============================  ==============  ==============  ==============  ===================
spread, slow corner              1.306 ns        0.997 ns        0.849 ns        0.5 ns
spread, typical corner           0.917 ns        0.637 ns        0.564 ns
macro late on its fan-in, slow   0.718 ns        0.539 ns        0.334 ns        0.25 ns
macro late on its fan-in, typ    0.475 ns        0.376 ns        0.245 ns
delay buffers ahead of gates     85              0               0               0
gate clock pin slew, typical     0.243 ns        0.035 ns        0.035 ns        0.150 ns
register clock pin slew, typ     0.102 ns        0.318 ns        0.113 ns        0.150 ns
===============================  ==============  ==============  ==============  ===================

=====================================  ==============================  ==============================
count on the final layout              release 1.0                     final layout of the first run
=====================================  ==============================  ==============================
tree buffers (clkbuf_*)                1,498, all sg13g2_buf_16        1,474: 943 buf_4, 186 buf_8,
                                                                       345 buf_16
delay buffers                          194 sg13g2_buf_16 of the tree   4 sg13g2_buf_16 of the tree,
                                       builder, 4 flow and 6 ECO BIST  133 sg13g2_buf_2 behind gates
dummy loads                            469                             2
clock gates                            16                              18
hold cells                             1,630                           1,335
=====================================  ==============================  ==============================

Two of the four targets are met. The spread and the late macro are still missed, and the cause lies inside the
groups, not between them: every group mean lies within 3.30 to 3.62 ns, but the groups that span a window macro
row keep their spread from routing (lane 1's collar 3.238 to 4.001 ns, walk 0.51 to 0.53 ns, the ungated
registers 0.46 to 0.52 ns), and the latest macro, ``u_lane1.u_win_b_odd``, hangs on a leaf of lane 1's macro
tree that crosses rows 4 and 5. A balance of group means cannot reach that. The next step is to split each gate's
sinks by their side of a window row and build a local tree on each side, with the crossing made once through the
row's channel, then to balance the sides as groups of their own.

The run's stage times (``python3 scripts/run_times.py``), on eight threads while other jobs shared the machine:
the flow 80 minutes (47 of them detailed routing), the first ECO round 59 minutes and the last 57 (route 34 and
30), sign-off 31 minutes with the own checks beside it. Each round's steps before its route took 17 to 21 minutes.

The routed tree lifted towards its latest sink
----------------------------------------------

The first run showed that the spread sits inside the groups and comes from routing, which the tree step's
estimates cannot see: on the tree step's layout the sinks below the tree's repeaters lay within 0.385 ns, and
on the extraction of the first round's layout within 0.81 ns. A larger buffer does not pull the late subtrees
in. In a session on that extraction, sg13g2_buf_4 to sg13g2_buf_8 on the latest leaf took 0.06 ns from its
sinks and the late net above it lost about as much to the larger input, and three rounds of upsizing moved the
latest sink from 4.021 to 4.002 ns. So the last round's clock step now lifts the early part of the tree instead
(``hmf_tree::balance_subtrees``, *Hailsham-MF specification*, section Clock tree): every topmost subtree with a
sink more than 0.40 ns before the latest sink gets sg13g2_buf_2 delay buffers ahead of it, enough to bring its
earliest sink to that floor without taking its latest past the latest sink of all.

Lift with estimated split nets (commit 251ea6c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the last round alone again on the first round's layout of the first run (development build, the flow's
layout and first round from the first run), then sign-off and the own checks. The clock step lifted 79
subtrees and 26 bunches of registers with 206 delay buffers, and read the sinks within 3.631 to 4.000 ns:

::

    Clock tree subtrees: 7221 sinks below repeaters from 3.210 to 4.021 ns, mean 3.477 ns
    Clock tree subtrees, round 0: latest 4.021 ns, floor 3.621 ns, 64 subtrees and 4 bunches of sinks lifted by 164 delay buffers
    Clock tree subtrees, round 2: latest 4.021 ns, floor 3.621 ns, 2 subtrees and 15 bunches of sinks lifted by 17 delay buffers
    Clock tree subtrees: 7221 sinks below repeaters from 3.631 to 4.000 ns, mean 3.825 ns

The round's functional step read setup -0.212 ns before its repairs, with the lifted walker registers
launching into the window macros' addresses, and its repairs brought every mode to +0.041 ns or better in the
round's own sessions. On the final layout:

===============================  ==============  ==============  ===================
target (functional mode)         first run       lift, 251ea6c   limit
===============================  ==============  ==============  ===================
spread, slow corner              0.849 ns        0.679 ns        0.5 ns
spread, typical corner           0.564 ns        0.413 ns
macro late on its fan-in, slow   0.334 ns        0.106 ns        0.25 ns
macro late on its fan-in, typ    0.245 ns        0.105 ns
delay buffers ahead of gates     0               0               0
gate clock pin slew, typical     0.035 ns        0.035 ns        0.150 ns
register clock pin slew, typ     0.113 ns        0.109 ns        0.150 ns
===============================  ==============  ==============  ===================

The latest macro is now well inside its target, but the spread at the slow corner is not. Its earliest sink
is where the lift put it (3.609 ns, the register block), while its latest went from the session's 4.000 ns to
4.288 ns. The latest sinks are lane 1's collar leaves and a bunch of registers behind a slew buffer. The leaves
came 0.35 ns later than before the lift because their subtree was lifted in the second round: each delay buffer
takes over an input pin of the routed net above the subtree, and the sessions had timed that net by its
placement estimate, without its detour around the macro row, so the subtree looked early. The bunch was lifted
and then got a slew buffer whose delay the lift had not counted.

Sign-off ended SIGNOFF FAIL on slack and record. Setup missed by 0.008 ns on two endpoints at the slow corner
(``u_lane1.u_search.u_walker.state[1]`` to ``u_lane1.u_win_a_even.u_macro/A_ADDR[7]``, functional and BIST
modes), and hold passed (+0.033 ns). The record check fails only on the figures of release 1.0 in
``runs/signoff.csv``. The own checks passed apart from the spread. The workload drew 58.1 mW by sign-off and
58.9 mW by the own check (35.0 mW of standard cells), idle 3.20 mW (9.1%) and one lane 52.9%. The round took
75 minutes, 44 of them in its route step, while a second run shared the machine.

The next commit (afa3a64) answers the three causes. A net whose input pins went to new instances within
30 um of the old ones keeps its extraction with the pins renamed, so that the nets above lifted subtrees stay
extracted. Slow clock pins are buffered before the lift, and a bunch of registers is driven by an
sg13g2_buf_4. The last round becomes a round of its own (``eco``) that times the layout on its own extraction
and repairs only what routing broke, and the lift moves to a round ``eco2``.

Lift with split nets kept extracted (commits afa3a64 and 76d1bdb)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran round ``eco2`` alone on the same first-round layout (development build), then the new last round. In the
clock step, 43 of the 57 routed nets that the lift split kept their extraction with renamed pins, and the
session read the sinks within 3.623 to 4.042 ns after 170 delay buffers. Over the round's later sessions 181 nets
were kept so (hold buffers ahead of registers among them) and no session logged STA-1651.

The clock tree record of ``eco2/6_final.odb`` at the slow corner (extracted, functional mode):

===============================  ==============  ==============  ===================
target (functional mode)         lift, 251ea6c   eco2, afa3a64   limit
===============================  ==============  ==============  ===================
spread, slow corner              0.679 ns        0.832 ns        0.5 ns
macro late on its fan-in, slow   0.106 ns        0.111 ns        0.25 ns
delay buffers ahead of gates     0               0               0
===============================  ==============  ==============  ===================

Lane 1's collar now ends at 4.067 ns (4.288 ns before), and every sink but five lies within 3.595 to 4.067 ns,
0.472 ns. The five are lane 1's ungated control registers at (1713, 1504) um
(``u_lane1.u_ctrl.search_depth[0]`` latest, 4.427 ns), behind ``eco2_clock_slew_7``, the sg13g2_buf_8 that the
clock step put beside them for slew before the lift. Its input comes at 4.123 ns over the long leaf net of the
ungated tree, which the sessions estimate without its detour, since that net lost five pins to one buffer and
keeps no extraction. The same cluster was the second latest in the run at 251ea6c.

Setup after the route step: the last round's own extraction of ``eco2/6_final.odb`` read -0.162 ns over three
corners (-0.192 ns with the slow corner alone) on ``m_axis_tready`` to ``u_merger.blocks_out[14]`` and eight more
endpoints, where the round's last session had read +0.072 ns. The lift took the mean late arrival at the sinks
from 3.48 to 3.82 ns in the clock step's session, and the port budgets count from the mean, while the merger's
registers stay near the lift's floor (3.725 to 3.951 ns), so this input path lost clock margin. The three-corner sessions also read hold -0.047 ns at the slow corner, which a
session with the slow corner alone does not show.

The last round then tried to repair that layout, and its functional step crashed at the first move of its
setup repair every time: twice at a pin swap (signal 11 in ``grt::GlobalRouter::addDirtyNet`` under
``rsz::SwapPinsMove``), once without pin swaps at a rebuffer (``grt::GlobalRouter::getPinGridPositions`` under
``rsz::BufferMove``, commit 76d1bdb), and once with sizing only at a cell swap (``addDirtyNet`` under
``GRouteDbCbk::instItermsDirty``, commit b0d3be7). A bare session that reads the same database and swaps a cell's
master does not crash, nor does one after the step's parasitics and ``repair_design``. A session with the step's
setup followed by ``repair_timing -setup`` crashes on ``eco2/6_final.odb`` and repairs the first round's
layout (``eco1/6_final.odb``) without trouble, and neither clearing the route guides of every net nor
``est::set_parasitics_src placement`` avoids it. So it depends on something in the eco2 layout. The cause is not
found, the last round has not run to its end, and no sign-off ran on this layout.

The repair crash found and avoided (commit bdba604)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A debugger on the failing session (the step's setup and ``repair_timing -setup`` on ``eco2/6_final.odb``) stopped
at ``movb $0x1,0x79(%rax)`` in ``grt::GlobalRouter::addDirtyNet`` with ``%rax`` zero: the router's callback
looked the disconnected net up in its net map, and the map held no net at all (size 0, read at the same break).
So the router's database callbacks were on in that session while it had loaded nothing. On the first round's
layout the same session never reached ``addDirtyNet``. What turns the callbacks on for one layout and not the
other was not found. With ``global_route -start_incremental`` before the repairs and ``-end_incremental`` after
them, the router loads every net first, and the same session on ``eco2/6_final.odb`` ran its setup repair to the
end (worst slack -0.090 to +0.026 ns). Every repair of the ECO steps now runs inside the router's incremental
mode. The route step routes the touched nets in detail afterwards, as before.

Slow clock pins in groups, and a clock step in the last round (commits b1491e4 to c4279c5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five late registers of the eco2 run at afa3a64 (``u_lane1.u_ctrl.search_depth``) sit 270 um from any other
sink of the ungated tree, at the far end of ``clknet_5_26__leaf_clk_regs``, whose driver lies 400 um away. On the
first round's extraction the net reaches them at 3.72 ns with 0.44 ns of slew at the slow corner. The slew buffer
beside them adds its delay on that slow edge, and the clock step had timed it with the net estimated, so it read
them within the lift. The changes:

- the clock step's slow pins are grouped by place (100 um), antenna diodes are left out (six had gone behind a
  slew buffer with the five registers of ``clknet_5_27__leaf_clk_regs``, whose slow pins lay in two groups
  600 um apart), and in the ECO a group takes its buffer's input from a nearby net of the same source where one
  exists (four of eleven groups on the first round's layout; the search_depth group has none within 100 um);
- a net whose pins went to one new buffer keeps its extraction, the pins left over as inner nodes;
- the lift reads the parasitics again after the slew buffers and follows the latest sink of each round. In
  a first try without this, the lift took the subtree above the search_depth group 0.3 ns up, and the group
  came at 4.31 ns in the step's own session, so that run was stopped;
- the last round runs the clock step too (groups left alone, lift goal 0.45 ns) and passes the layout through
  only when every mode is clean and the clock step changes nothing.

We ran eco2 alone again on the first run's first-round layout (development build, commit 04626be). Its clock
step buffered 11 slow-pin groups, 4 from another net, lifted 65 subtrees and 4 bunches of sinks with 163 delay
buffers and then 18 subtrees with 18, and read the 7,221 sinks below repeaters within 3.621 to 4.000 ns; 54 clock
nets were routed again. On the round's own extraction of the routed layout, which the last round reads, the same
sinks lay within 3.644 to 4.145 ns (0.501 ns), and timing read setup -0.115 ns (BIST, slow corner; -0.102 ns
functional) and hold -0.013 ns (fast corner). The round took 6,212 s, 3,098 s of it the route step, beside a
flow run on eight threads.

The last round's clock step then lifted 15 subtrees and one bunch with 16 delay buffers (3.697 to 4.145 ns on
its session's estimates). Its functional repair stopped with GRT-0703 inside the router's incremental mode (commit
bdba604), and repaired cleanly without it (setup -0.048 to +0.039 ns, hold +0.006 to +0.028 ns, in a session
of the step alone), so the mode is off again (commit c4279c5).

The last round then ran at c4279c5 on the same eco2 layout (5,561 s, a flow run beside it for part of the
time). Its repairs read, in their own sessions, setup +0.039, +0.026 and +0.022 ns (functional, BIST, slow
corner alone) and hold +0.028 ns, while the three-corner timing sessions after them read setup down to -0.111
and then -0.017 ns. Sign-off and the own checks on its final layout (development build, not a clean checkout):

===============================  ==============  ==============  ===================
target (functional mode)         lift, 251ea6c   last, c4279c5   limit
===============================  ==============  ==============  ===================
spread, slow corner              0.679 ns        0.444 ns        0.5 ns
spread, typical corner           0.413 ns        0.314 ns        0.5 ns
macro late on its fan-in, slow   0.106 ns        0.152 ns        0.25 ns
delay buffers ahead of gates     0               0               0
gate clock pin slew, typical     35 ps           35 ps           150 ps
===============================  ==============  ==============  ===================

::

    FAIL  slack        60 of 63 items passed, 1060 s
        fail hold/func/fast_1p32V_m40C: -0.035949 ns (at least 0), u_lane1.u_collar.expect_issue$_DFF_P_/Q
            to u_lane1.u_win_b_odd.u_macro/A_BIST_DIN[57]; 2 of 16887 endpoints miss, by 0.07143 ns in all

Setup passed at every corner in every mode, and hold failed at the fast corner alone, on the same two endpoints
in all three modes. The round's own sessions had read hold +0.028 ns or more, so, as with setup in the first
whole run, the route step's changes are the likely cause; the path's nets have not been compared yet. The run
ended ``SIGNOFF FAIL hailsham_mf (not signed off): 28 passed; failed: slack, record`` (record against release
1.0's figures), drc and lvs included, with power 58.07 mW (clock group 13.02 mW, macros 23.11 mW). Scan shift
(15,899 bits), the four-state run, utilization (51.69%), TopMetal2, the power ratios (idle 3.16 mW, 9.0%) and IR
drop (0.51% VDD, 0.52% VSS) passed. The BIST fault test and the stricter antenna deck had not ended when this was
written.

Sign-off's hold against the rounds' own timing (commits ff5bc77 and 7f59461)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold miss above was read on sign-off's copy of that final layout with the rounds' own timing script
(``scripts/eco_timing.tcl``, all three corners in one session, on a fresh extraction by ``scripts/spef.tcl``),
outside the build:

======================================  ==============  ==============  ==============
reading of the same final layout        fast hold       slow setup      commit of spef
======================================  ==============  ==============  ==============
the round's sessions before its route   +0.028 ns       -0.017 ns       c4279c5
rounds' session, rounds' extraction     -0.010 ns       -0.092 ns       c4279c5
rounds' session, sign-off's scaling     -0.036 ns       -0.047 ns       7f59461
sign-off                                -0.036 ns       +0.036 ns
======================================  ==============  ==============  ==============

Three causes, each read on its path:

- The route step. On its own extraction the round's routed layout lost 0.038 ns of fast hold against what
  its sessions had read before the route.
- Corner scaling. Sign-off writes its SPEF with ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the
  fast corner, both with ``*R_UNIT 1 OHM``: capacitance moves by 12% and resistance not at all. The rounds'
  extraction scaled resistance by the kit's ratios too (1.17 and 0.83). On ``clknet_1_0_0_clk``, which feeds
  the late macro gate of lane 1 through ``clock_slew_15``, both extractions hold 0.352 pF at the fast corner,
  and the rounds' 1,685 ohm against sign-off's 2,031, so the capture clock of ``u_lane1.u_win_b_odd`` came
  0.026 ns early in the rounds' reading. With sign-off's scaling (commit 7f59461, ``scripts/spef.tcl`` only;
  the clock reports and hand-off views keep the kit's) the rounds' session reads sign-off's -0.0359 ns on the
  same endpoint.
- The port budgets' reference pin. At the slow corner the worst setup path of the rounds' session is
  ``m_axis_tready`` to ``u_merger.blocks_out[14]``, whose input delay counts from
  ``u_lane1.u_hash.win_wr_data[10]$_DFF_P_/CLK`` at 3.904 ns there; sign-off's one-corner run counts it from
  ``u_lane1.u_search.u_current_side.u_capture_b.cap_odd[9]$_DFF_P_/CLK`` at 3.821 ns. The 0.083 ns between
  them is the whole gap. With three corners loaded, the mean-arrival reference is right at one corner only, so
  the rounds repair input paths against a later reference than sign-off's at the slow corner.

A first guess, the vias (the platform's ``set_layer_rc`` leaves 2 ohm a cut in the database, the kit's LEF
gives 20), was tried: setting the kit's cut resistance before the extraction left that path's timing unchanged
to the fourth digit, so it was not kept.

The last round now repairs hold with the 80 ps of margin of the rounds before it, and passes a layout through
only with hold at that margin (commit ff5bc77), and the rounds' extraction is scaled as sign-off scales its own
(commit 7f59461).
