Power and IR drop on the final layout
=====================================

We measured the power of the idle, one-lane and workload runs on the final netlist with extracted parasitics,
and the IR drop of each rail at 1.25 times the workload power, with ``scripts/power_ratios.py`` at commit
92a5d7a and the testbench at commit c7d18e8:

::

    python3 scripts/power_ratios.py --netlist 6_final.v --spef 6_final.spef --odb 6_final.odb \
      --out <build folder> --handoff <build folder>/handoff/power --jobs 2

The layout is the second pass's ECO round (``6_final.odb``, sha256 604670326c5c...), its netlist as the hand-off
views write it (fill left out, antenna diodes kept) and its nominal extraction (``6_final.spef``, the same file as
the typical-corner hand-off SPEF). The three files were copied out of the build before the run, because a new flow
pass was under way in it.

Power of the three runs
-----------------------

Each run is the testbench's own run, simulated first on the RTL to find its window and then on the netlist with
Verilator, which writes the SAIF of the window. OpenSTA reads the SAIF, the SPEF and the typical-corner Liberty
(1.2 V, 25 C) and runs ``report_power``. OpenSTA weights a macro's access energy with the duty cycles of its
enables, so the script counts each macro clock edge by the state of its enables instead and adds that energy to
the rest of the macro's power. Every net of the netlist (62,934) got activity from the simulation.

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard cells (mW)
     - macros (mW)
     - total (mW)
     - macros as OpenSTA weights them (mW)
   * - idle
     - 5,783 to 25,792
     - 4.43
     - 0.01
     - 4.44
     - 0.01
   * - one lane
     - 4,604 to 863,179
     - 27.04
     - 11.94
     - 38.97
     - 6.25
   * - workload (two lanes sustained)
     - 213,760 to 644,256
     - 49.32
     - 23.90
     - 73.21
     - 23.10

Idle draws 9.0% of the full-load standard-cell power (limit 15%) with every macro enable low in the window, and
one lane busy draws 53.2% of the full-load total (limit 60%). Both ratios pass, with the same figures as in the
sign-off run of the second pass.

Each run leaves its activity file beside its report in the hand-off folder (``idle.saif``, ``one_lane.saif``,
``workload.saif``, 20 to 22 MB each, the window only) with ``<run>_power.rpt``, and ``power.rpt`` holds the table
and the ratios. The workload report reads:

::

    Group                  Internal  Switching    Leakage      Total
    Sequential             1.70e-02   6.36e-04   5.04e-06   1.77e-02  24.4%
    Combinational          1.34e-03   3.18e-03   6.97e-06   4.53e-03   6.3%
    Clock                  1.80e-02   9.16e-03   2.75e-06   2.71e-02  37.5%
    Macro                  2.30e-02   1.15e-04   3.82e-06   2.31e-02  31.9%
    Total                  5.93e-02   1.31e-02   1.86e-05   7.24e-02 100.0%

IR drop
-------

The IR analysis is OpenROAD's ``analyze_power_grid`` on the routed database (``scripts/ir_report.tcl``, run from
the power script under ``openroad -python``).

- Load. The OpenSTA session of the workload run writes the power of every instance, and each macro's counted clock
  power is added to it (62,562 instances, 73.21 mW). The IR session reads no Liberty and sets each instance's
  power to exactly 1.25 times that figure with ``set_pdnsim_inst_power``, 91.52 mW in all, which the solver's
  report confirms (9.15e-02 W). We keep Liberty out of that session because the solver adds a power set this way
  to the power it computes itself: with Liberty read, powers set to zero on the 16 macros left the drop unchanged.
- Sources. The six tap pins of each rail on TopMetal1 (three on the north ring side, three on the south), written
  to a source file as 4 um squares at the pins' centres and given with ``-vsrc``. No other source is used.
- Grid resistance. The database carries the platform's wire values for signal timing (Metal1 1.37 ohm a square,
  2 ohm a via), so the session sets the kit's tech LEF values: Metal1 0.135, Metal2 to Metal5 0.103 and TopMetal1
  0.021 ohm a square, Via1 to Via4 20 and TopVia1 4 ohm a cut.
- Supply 1.2 V. The drop is measured from the taps to every node of the grid.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at 1.25 times
     - share of 1.2 V (limit 2%)
     - where (um)
     - worst instance pin
   * - VDD
     - 7.77 mV
     - 0.65%
     - (1928.80, 1201.81), Metal1
     - ``clkbuf_3_7_0_u_lane1.clk_walk/VDD``
   * - VSS
     - 8.13 mV
     - 0.68%
     - (1902.40, 1206.31), Metal1
     - ``clkbuf_6_54__f_u_lane1.clk_walk/VSS``

Both rails pass with a third of the limit. The worst point is on a Metal1 rail about 250 um north of the centre
line, between the middle and east tap columns, where buffers of lane 1's walker clock tree draw.

We split the drop by the parts of the budget in the specification (section IR drop), scaled to 1.25 times. A
part's drop runs from the taps to its worst node, and its share is that drop less the drop at the nearest node
of the part that feeds it.

.. list-table::
   :header-rows: 1

   * - part
     - budget share (mV)
     - budget down to it (mV)
     - VDD drop, share (mV)
     - VSS drop, share (mV)
   * - Metal5 ring sides
     - 7.50
     - 7.50
     - 4.21, 4.21
     - 4.29, 4.29
   * - TopMetal1 straps and ring sides
     - 2.50
     - 10.00
     - 6.99, 3.12
     - 6.80, 3.05
   * - macro grid (Metal4 pins, Metal5 straps)
     - 13.75 with the rails
     - 23.75
     - 6.44, -0.05
     - 6.29, -0.11
   * - standard-cell rails and via stacks
     - 13.75 with the macro grid
     - 23.75
     - 7.77, 1.12
     - 8.13, 1.70

Every part is within the budget down to it. The straps take about 3.1 mV against their 2.5 mV share, the ring
takes 4.3 mV of its 7.5 mV, and the rails and via stacks take under 2 mV of their 13.75 mV. The macro grid adds no
drop of its own to the strap above it.

Two cross-checks ran outside the script on the same instance powers. With the factor set to 1.0 the drop is
6.22 mV on VDD and 6.51 mV on VSS, so the 1.25 factor reaches the currents unchanged (ratios 1.249 and 1.249).
With the whole tap pins as sources (``analyze_power_grid`` without ``-vsrc``) the drop is 7.66 and 7.92 mV, so
the 4 um squares are 1.4% and 2.7% on the safe side. An earlier exploratory session with the database's own
resistance values and OpenSTA's power at 1.0 times (72.4 mW, Liberty read) gave 7.83 mV on each rail.

The hand-off folder holds ``ir_VDD.rpt`` and ``ir_VSS.rpt`` (load, sources, resistances, the solver's report,
worst node and pin, verdict and the budget table) and the two source files ``taps_VDD.vsrc`` and
``taps_VSS.vsrc``.

Final layout of the third pass
------------------------------

The same script runs inside ``make signoff`` (``make own-checks``), on the final layout of each whole run, and
writes its reports and activity files to ``build/handoff/power/``. On the fourth ECO round's layout (``make
signoff`` at commit 0247a40, SIGNOFF PASS), every one of the 63,679 nets got activity (the release run at commit
483b462, from a clean checkout, printed the same lines, and its IR reports held the same figures):

::

    run        window (ns)             std-cell mW  macro mW  total mW  nets with activity  macro mW, OpenSTA
    idle       5783 to 25792                  4.58      0.01      4.60      63679 of 63679                0.01
    one_lane   4604 to 863179                27.17     11.94     39.10      63679 of 63679                6.25
    workload   213760 to 644256              49.42     23.89     73.32      63679 of 63679               23.10
    idle std-cell power / full-load std-cell power: 9.3% (limit 15%) pass
    one-lane total power / full-load total power: 53.3% (limit 60%) pass
    IR drop of VDD at 1.25 times the workload power: 7.82 mV, 0.65% (limit 2.0%) at (1931.60, 1202.04) um on Metal1 pass
    IR drop of VSS at 1.25 times the workload power: 8.24 mV, 0.69% (limit 2.0%) at (1902.40, 1206.31) um on Metal1 pass

Sign-off's own power and IR checks on that layout read 72.5 mW (23.1 mW in the macros) and 0.53% (6.4 mV) at 1.0
times the workload power from its own sources.

Checks seen to fail
-------------------

The script fails when a tool does not run or a report lacks a section: a missing file, a simulation or OpenSTA
error, a SAIF that annotates under 90% of the nets, a power report without a total, an IR session that stops
before its end line, a rail without its six taps (three north, three south, on TopMetal1), an instance the
database does not know, a solver report that is missing, that did not read the source file, that does not find
the grid connected, or whose power or worst drop differs from what the script set and read back.

.. list-table::
   :header-rows: 1

   * - broken input
     - output
   * - IR limit set to 0.1% for the run (``--ir-limit 0.001``)
     - ``IR drop of VDD at 1.25 times the workload power: 7.77 mV, 0.65% (limit 0.1%) at (1928.80, 1201.81) um on
       Metal1 FAIL``, then ``IR DROP: FAIL`` (exit 1)
   * - source files taken from an empty folder (``--ir-sources``)
     - ``[ERROR PSM-0089] Unable to open .../taps_VDD.vsrc.``, ``IR SESSION FAIL: PSM-0089``, then
       ``IR DROP: FAIL, openroad exited with 1`` (exit 1)
   * - instance names written without the database's escapes (first version of the script)
     - ``[ERROR PSM-0029] Cannot find instance u_axil_reset_sync.sync_q[0]$_DFF_P_ in the design.``, then
       ``IR SESSION FAIL: PSM-0029``

Run time
--------

The whole script took 16 minutes on two cores: the RTL model and its six runs 87 s, the netlist model 456 s
(Verilator at two jobs), the three netlist runs 48 s (up to 38 s each), the three OpenSTA sessions 81 s and the IR
session of both rails 291 s. The netlist model is the slow step, and it is built again only when its inputs change.

Not run or not checked
----------------------

- Power and IR at the typical corner only. The slow and fast corners were not run.
- The simulation has no cell delays, so glitch power is left out.
- The IR analysis is static. Dynamic drop and electromigration were not checked.
- The sources are ideal at 1.2 V. Package and bond resistance are not modelled.
- The drop of the whole run, rather than the sustained window, was not measured.

Clock tree with sized buffers and macro gates
---------------------------------------------

Release 1.0 drew 27.1 mW of its 72.4 mW workload power in the clock group of sign-off's report. We split the
power of its final layout by instance from the workload session of its release run (the instance power file of
the IR step, typical corner). Its tree buffers were all sg13g2_buf_16:

=====================================  =========  =========
part of the standard-cell power        instances  workload
=====================================  =========  =========
tree buffers, sg13g2_buf_16            1,498      21.04 mW
delay buffers, sg13g2_buf_16           194        4.33 mW
dummy loads                            469        1.09 mW
flops of the search units              4,129      15.36 mW
other flops                            3,043      2.52 mW
everything else                                   5.58 mW
=====================================  =========  =========

After the changes of the clock tree record (*Clock tree structure*, section Macro gates and the tree built in
three parts), the power script on the flow's routed layout of the first run (``base/6_final.v`` and its
extraction, before the ECO rounds) reads:

::

    run        window (ns)             std-cell mW  macro mW  total mW  nets with activity  macro mW, OpenSTA
    idle       5783 to 25792                  3.03      0.01      3.05      62631 of 62631                0.01
    one_lane   4604 to 863179                18.96     11.94     30.90      62631 of 62631                6.25
    workload   213760 to 644256              34.62     23.90     58.52      62631 of 62631               23.11
    idle std-cell power / full-load std-cell power: 8.8% (limit 15%) pass
    one-lane total power / full-load total power: 52.8% (limit 60%) pass
    IR drop of VDD at 1.25 times the workload power: 6.02 mV, 0.50% (limit 2.0%) at (1756.41, 1134.00) um on Metal1 pass
    IR drop of VSS at 1.25 times the workload power: 6.12 mV, 0.51% (limit 2.0%) at (1746.33, 1205.82) um on Metal1 pass

=============  =================  =================
group          release 1.0 (mW)   flow's layout (mW)
=============  =================  =================
sequential     17.7               17.5
combinational  4.5                4.4
clock          27.1               12.7
macro          23.1               23.1
total          72.4               57.7
=============  =================  =================

The clock group halved. Of its standard cells, the tree now draws 5.0 mW in 345 sg13g2_buf_16 (the tree
builder still uses the root buffer at the upper levels of each gate's tree), 4.8 mW in 943 sg13g2_buf_4 cluster
buffers, 2.5 mW in 225 sg13g2_buf_8 and 0.2 mW in the 137 delay buffers behind the gates. Idle fell from 4.60 to
3.05 mW, since no delay buffer switches ahead of a gate. The flops are the same as in release 1.0, and gating more
of them was not tried.

On the final layout of that run, after the two ECO rounds (``eco/6_final.v`` and its extraction, in ``make
own-checks`` at commit 498e027), the script read 3.04 mW idle (8.7%), 30.90 mW for one lane (52.8%) and 58.52 mW
for the workload, with 0.50% and 0.51% of IR drop at 1.25 times it. Sign-off's own figure for the workload is
57.7 mW (23.1 mW macros, 12.7 mW clock, 17.5 mW sequential, 4.4 mW combinational), and its IR check 0.39% (4.7 mV).

The run from a clean checkout at ff5bc77 (flow, three ECO rounds, ``make signoff``; it failed sign-off on slack
and one slew, *Clock tree structure*, section The run from a clean checkout at ff5bc77) read, from the own checks
on its final layout:

::

    run        window (ns)             std-cell mW  macro mW  total mW  nets with activity  macro mW, OpenSTA
    idle       5783 to 25792                  3.15      0.01      3.17      63301 of 63301                0.01
    one_lane   4604 to 863179                19.20     11.94     31.14      63301 of 63301                6.25
    workload   213760 to 644256              34.95     23.90     58.85      63301 of 63301               23.11
    idle std-cell power / full-load std-cell power: 9.0% (limit 15%) pass
    one-lane total power / full-load total power: 52.9% (limit 60%) pass
    IR drop of VDD at 1.25 times the workload power: 6.21 mV, 0.52% (limit 2.0%) at (1789.04, 1209.60) um on Metal1 pass
    IR drop of VSS at 1.25 times the workload power: 6.29 mV, 0.52% (limit 2.0%) at (1746.33, 1205.82) um on Metal1 pass

Sign-off's figures of the same run, by group:

=============  =================  ===========================
group          release 1.0 (mW)   clean run at ff5bc77 (mW)
=============  =================  ===========================
sequential     17.7               17.52
combinational  4.5                4.44
clock          27.1               12.99
macro          23.1               23.11
total          72.4               58.05
=============  =================  ===========================

Idle standard-cell power fell from 4.58 mW (release 1.0) to 3.15 mW.

Release run of 1.1 (commit 2a6ec86)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run from a clean checkout at 2a6ec86 that released 1.1 (*Clock tree structure* records, section Release run of
1.1) read, from the own checks on its final layout (``build/handoff/power/power.rpt``):

::

    run        window (ns)             std-cell mW  macro mW  total mW  nets with activity  macro mW, OpenSTA
    idle       5783 to 25792                  3.15      0.01      3.17      63315 of 63315                0.01
    one_lane   4604 to 863179                19.20     11.94     31.14      63315 of 63315                6.25
    workload   213760 to 644256              34.95     23.90     58.85      63315 of 63315               23.11
    idle std-cell power / full-load std-cell power: 9.0% (limit 15%) pass
    one-lane total power / full-load total power: 52.9% (limit 60%) pass
    IR drop of VDD at 1.25 times the workload power: 6.21 mV, 0.52% (limit 2.0%) at (1789.04, 1209.60) um on Metal1 pass
    IR drop of VSS at 1.25 times the workload power: 6.29 mV, 0.52% (limit 2.0%) at (1746.33, 1205.82) um on Metal1 pass

Sign-off's power check of the same run (its ``report.json``) gives 58.05 mW for the workload: clock 12.99 mW,
sequential 17.52 mW, combinational 4.44 mW and macro 23.11 mW, as in the run at ff5bc77 above, against 72.5 mW in
release 1.0. Its IR check read 0.403% (4.84 mV) on each rail at the workload power, against 1.6%. The figures
equal those of the development chain whose final layout the run rebuilt byte for byte.

===========================  =============  =============
figure                       release 1.0    release 1.1
===========================  =============  =============
workload, sign-off           72.5 mW        58.05 mW
clock group, sign-off        27.1 mW        12.99 mW
workload, own check          73.32 mW       58.85 mW
one lane, own check          39.10 mW       31.14 mW
idle, own check              4.60 mW        3.17 mW
idle standard cells          4.58 mW        3.15 mW
IR drop, sign-off            0.53% 6.4 mV   0.40% 4.84 mV
IR drop at 1.25 times        0.69% 8.24 mV  0.52% 6.29 mV
===========================  =============  =============
