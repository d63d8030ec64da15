Closure
=======

The second pass ended SIGNOFF OPEN with slack and electrical pending (``second_pass.rst``). We read each open class
down to its cause, fixed the flow or the ECO where the cause lay, and ran the flow again from synthesis (third pass,
flow commit 1b7cdd5, ``make finish`` 73 minutes), then two ECO rounds and a whole ``make signoff
SIGNOFF_ARGS=--record`` (ECO and sign-off at commit 2c4903e). The RTL is unchanged (a8481ea).

That run ended SIGNOFF FAIL: electrical, clocks, drc, the goals (die area 5,765,546 um2 against 5,770,000) and 21
other checks passed, and four failed. Hold passed in every mode and corner (+0.036 ns), the BIST and shift hold
misses of the second pass are gone, and so are the electrical misses. What failed:

- routing, lvs and parasitics: 362 signal nets without a wire, all made by the ECO's repair steps. The route step
  of each round found them, but the global router ignores a net that had neither wire nor guide when
  ``-start_incremental`` ran, so detailed routing never saw them. The router's own checks pass an unrouted net.
- slack: setup -0.192 ns at the slow corner on 4 endpoints, all from ``s_axis_tlast`` into the distributor's block
  counter (func and BIST modes). The port's budget counts from a register picked at the mean clock arrival
  (``at_mean_arrival``), and the ECO's sessions load three corners, so their pick and the sign-off's differ: the
  ECO's timing sessions read +0.07 ns on this path.

The route step was fixed in the ECO at commit 4c33248: it makes each net without a wire anew after
``-start_incremental``, so that the router takes it up, and stops with an error when any signal net is left
without a wire. A new step repairs functional setup with the slow corner alone loaded, as sign-off times it.

Second whole run
----------------

Both ECO rounds ran again with those fixes (ECO scripts at commit ac9ca1b, the first round's func, bist and shift
steps kept from the run before, since the fixes do not touch them) and ``make signoff SIGNOFF_ARGS=--record`` ran
whole on them, sign-off at commit bed0783. Every net is now routed: parasitics passed with every loaded net
annotated. The second round's own extraction showed what the unrouted nets had hidden: functional setup -0.571
ns (TNS -24.4 ns) and hold -0.140 ns before its repair, against -0.166 and -0.025 in the run before. It repaired
to +0.064 ns setup and +0.080 ns hold in every mode in its own view, and routed 1,605 nets again.

Sign-off then read (worst of func, shift and BIST):

::

    fail setup/func/slow_1p08V_125C: -0.038435 ns, s_axis_tvalid to u_distributor.blocks_in[14]$_DFFE_PN0P_/D;
         2 of 16886 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.063354 ns, u_merger.tok_next_q[4]$_DFFE_PN0P_/Q to
         u_lane0.u_win_b_odd.u_macro/A_ADDR[0]; 39 of 16886 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.022383 ns, u_lane1.u_ctrl.search_depth[0]$_DFFE_PN0P_/Q to
         u_lane1.u_search.u_walker.depth_reg[0]$_DFFE_PN0P_/D; 3 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.024747 ns, u_merger.m_axis_tdata[19]$_DFFE_PN0P_/Q to
         m_axis_tdata[19]; 8 of 111 endpoints miss
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_lane1.u_win_b_odd.u_macro/A_BIST_DIN[35] 1.321 ns
         (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire34290/X 324.6 fF (at most 300)

The hold miss into ``u_lane0.u_win_b_odd`` has the macro clocked 0.70 ns after its launch register at the fast
corner: the macro's clock buffer (``macro_clock_10``) sits beside the macro, but the wire into it comes from a
tree net that the first round's clock pin slew buffer (``eco_clock_slew_034292``, 281 fF) drives from afar. The
slew and load misses are on one net that the second round's repair made (``wire34290``) and that was routed for
the first time in this run. Both rounds repair with the parasitics extracted before the round, so what the route
step of the last round changes is never repaired again. At that point the fix seemed to lie in the flow (the
macros' clock buffers placed before the tree is built, so that the tree drives them as its sinks) and in the clock
pin slew step. A closer reading (next section) found both misses made by the ECO itself, and two more ECO rounds
closed them without a new flow run; the macros' late clock stays, and hold repair covers it.

Third and fourth ECO rounds
---------------------------

The two causes that the second whole run pointed at were read in the second round's layout:

- Clock pin slew. The ECO buffers each group of ``*/CLK`` pins over 0.15 ns at the slow corner. On the first
  round's layout 26 groups were buffered, two of them the lane gates' clock pins (``clknet_1_0_0_clk``), and the
  second round buffered those two gates again (``eco_clock_slew_034292``, 281 fF). The capture clock of the
  hold path above passes both buffers (0.156 and 0.067 ns at the fast corner), which put lane 0's tree 0.22 ns
  after the merger's. On the second round's layout the only clock pins over 0.15 ns at the slow corner are the two
  lane gates' (0.351 and 0.342 ns; 0.243 and 0.234 ns at the typical corner); sign-off's clock slew check does not
  count them (102.65 ps worst over 7120 register and macro clock pins, limit 150 at the typical corner), and the
  next pin reads 0.147 ns.
- Antennas. ``check_antennas -verbose`` on the two nets that the stricter deck failed read a cumulative ratio of
  185.95 (``net24419``, Metal4) and 199.69 (``net33638``), under 200, and ``repair_antennas -ratio_margin 40``
  had found only 4 violations in the second round's route step: the margin did not act on these cumulative ratios.
  The stricter deck adds the macro's own Metal2 (63.2 and 65.1 of the ratio on these nets).

Fixes, as a third round (``eco3``) on the second round's layout, so that the first two rounds are kept as built:

- a step before the repairs (``scripts/eco_diodes.tcl``) reads the checker's report of every SRAM input net and
  puts an ``sg13g2_antennanp`` beside each pin whose cumulative ratio, scaled to the limit of 200 on each layer,
  is over 120, and beside each pin on a net without a wire whose driver lies more than 150 um away; the net's wire
  is removed so that the route step routes it to the diode. On the second round's layout: 4,448 nets read, 31
  diodes, the six nets of the stricter deck's list among them, none more than 21.5 um from its first site;
- a clock pin slew threshold of 0.40 ns, over every clock pin of that layout, so that the round buffers no clock
  sinks.

The round's own extraction read functional setup -0.145 ns and hold -0.022 ns before its repairs and +0.062 and
+0.081 ns after; the route step routed 734 nets again. ``make signoff SIGNOFF_ARGS=--record`` on its layout
(ECO scripts and sign-off at commit 9fb3c50, with ``signoff/pending`` still holding the two rows):

::

    pass setup/func/slow_1p08V_125C 0.062965 ns (at least 0), u_lane1.u_chain2.u_macro/B_DOUT[29] to
         u_lane1.u_collar.chain_b_word[93]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C 0.02767 ns (at least 0), u_lane1.u_ctrl.search_clock_en$_DFF_PN0_/Q to
         u_lane1.u_run_gate.u_cell/GATE
    pass output_hold/func/fast_1p32V_m40C 0.043366 ns (at least 0), u_merger.m_axis_tdata[9]$_DFFE_PN0P_/Q to
         m_axis_tdata[9]
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire34290/X 324.6 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_lane1.u_win_b_odd.u_macro/A_BIST_DIN[35] 1.246 ns
         (at most 0.5952)
    SIGNOFF FAIL hailsham_mf (not signed off): 27 passed; failed: slack; open: electrical

Slack passed at every corner in every mode (the check failed only because ``signoff/pending`` still listed it),
and the stricter antenna deck found no gate over 200 (0 markers, 37.3 minutes). Electrical stayed open on the same
net as before: ``wire34290``, an ``sg13g2_buf_1`` that the second round made, drives 324.6 fF. The round's own
extraction read 0.308 pF of wire on that net, but ``repair_design`` decides on estimated wires and left it.

So a fourth round (``eco``, the final layout) starts with a step that reads its own extraction at the slow corner
and sizes up the driver of each pin over its load or slew limit there (``scripts/eco_loads.tcl``); any driver over
a limit that is not a buffer or inverter below drive 8 stops the round. It adds no diodes: the diode step would
reuse the third round's instance names, and the stricter deck had found no gate over 200 on the third round's
GDS. On the third round's layout the step sized ``wire34290``, ``wire34531`` (slew at
``u_lane1.u_win_b_odd.u_macro/A_BIST_DIN[37]``) and ``place28715`` (slew at ``u_lane1.u_win_a_even.u_macro/A_DIN[4]``)
to ``sg13g2_buf_8``. Run again on the third round's layout with ``HMF_LOADS_SIZE=1``, so that no driver could be
sized, the step stopped as it should (exit 2 from the flow's ``run`` target):

::

    ECO loads: 3 drivers over a limit at the slow corner: wire34290 wire34531 place28715
    ECO loads: 0 drivers sized
    Error: eco_loads.tcl, 102 ECO loads: 3 drivers over a limit left as they are: {wire34290 (sg13g2_buf_1, ...

The fourth round's own extraction read functional setup +0.018 ns and hold +0.070 ns before its repairs (+0.064 and
+0.081 after); its route step routed 36 nets again, in one detailed routing pass with no antenna violation, and
the round took 35 minutes. ``make signoff SIGNOFF_ARGS=--record`` on its layout (ECO scripts and sign-off at commit
0247a40; the cached flow, ``eco1``, ``eco2`` and ``eco3`` results were reused, as their hashes matched):

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS hailsham_mf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    pass setup/func/slow_1p08V_125C 0.062959 ns (at least 0), u_lane1.u_chain2.u_macro/B_DOUT[29] to
         u_lane1.u_collar.chain_b_word[93]$_DFF_P_/D
    pass hold/func/fast_1p32V_m40C 0.036088 ns (at least 0), u_lane1.u_ctrl.tag[0]$_DFFE_PN0P_/Q to
         u_lane1.u_search.u_walker.chain_word[26]$_DFF_P_/SCD
    pass output_hold/func/fast_1p32V_m40C 0.061274 ns (at least 0), u_merger.m_axis_tvalid$_DFFE_PN0P_/Q to
         m_axis_tvalid
    pass slew/func/slow_1p08V_125C 0 pins over; worst u_lane0.u_win_a_even.u_macro/A_DIN[8] 0.5467 ns
         (at most 0.5952)
    pass capacitance/func/slow_1p08V_125C 0 pins over; worst u_lane1.u_chain0.u_macro/B_DOUT[20] 61.66 fF
         (at most 64)
    pass port_skew/func/slow_1p08V_125C/core_clk 0.44466 ns (at most 0.5)

Every own check of that ``make signoff`` passed: clock summary, utilization (52.65%), TopMetal2, scan shift (15,900
bits), the four-state run, power ratios (9.3% and 53.3%), IR drop at 1.25 times the workload power (0.65% VDD,
0.69% VSS), the BIST fault test (8 cases) and the stricter antenna deck (no gate over 200).

That run reused cached stages. The run from a clean checkout follows (*Release run*).

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran once from a clean clone of commit 483b462 with an empty build folder,
on eight threads (06:26 to 11:48, 5 hours 22 minutes). Its stages took:

- the flow from synthesis to the GDS (``base``): 66 minutes;
- the ECO rounds ``eco1``, ``eco2``, ``eco3`` and ``eco``: 58, 54, 59 and 35 minutes;
- ``signoff run`` (34 minutes) with the own checks beside it (40 minutes, nearly all of it the stricter antenna
  deck on one thread);
- the hand-off views and their manifest: 10 minutes.

The sign-off run ended ``SIGNOFF PASS hailsham_mf: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` (record is not applicable in a run that records), and every own check passed: clock summary (9 reports),
utilization, TopMetal2, scan shift (8 chains, 15,900 bits), the four-state run, power ratios (9.3% and 53.3%), IR
drop (0.65% VDD, 0.69% VSS), the BIST fault test (8 cases) and the stricter antenna deck (0 gates over 200). The
manifest names commit 483b4621e5de with a clean tree: ``--record`` wrote ``runs/signoff.csv`` unchanged. ``signoff
run signoff/hailsham_mf.toml --release --out build/signoff/release -j 4`` on the same build folder, started once
the last ECO round had ended, gave ``SIGNOFF PASS hailsham_mf: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, record included.

Determinism. The files of that run were compared byte for byte with those of the run at 0247a40 (the same scripts,
constraints and RTL; 483b462 changed only records):

- every file in the results folders of ``base``, ``eco1``, ``eco2``, ``eco3`` and ``eco`` (the step databases,
  ``6_final.odb``, ``6_final.def``, ``6_final.v``, the SDC files, ``eco.sha``, the ECO snapshots and summaries) was
  equal, except ``base/5_1_grt.odb``, which differs in its bytes from run to run while the databases after it are
  equal, and the SPEF files, which differ in their ``*DATE`` line alone;
- the GDS files (``eco/6_final.gds`` and the hand-off copy) hold the same records, apart from the dates in their
  library and structure headers (11,472,688 records read and compared);
- in ``build/handoff/``: the LEF, both netlists, the three Liberty models, the three SDCs, the activity files and
  the IR source files were equal; the SPEF files differ in their date, and the power and IR reports in the paths
  they name;
- sign-off's ``report.json``: all 119 figures were equal but the RTL simulation time (7.704 s against 7.708 s),
  and all 356 items had the same status and text once paths were taken out; ``runs/signoff.csv`` was written
  unchanged.

An earlier clean run at 483b462 (started in an empty build folder, stopped while the third ECO round wrote its
GDS, then started again with ``make signoff``, which redid that round from its hashes) also ended SIGNOFF PASS (28
checks passed; lock and record not applicable there, since the locked limits were not found beside that clone
and the run recorded its figures) with every own check passing. Its hand-off views and activity files were equal
to those of the run at 0247a40 in the same way. It is not the release run, since it was started twice.

Functional setup at the slow corner
-----------------------------------

The second pass missed setup by 13 ps on two paths from ``u_lane0.u_search.u_selector.cur`` to
``u_lane0.u_search.u_run_detector.run_period``. The path is 8.2 ns of logic through 27 cells, four of them
``sg13g2_buf_1`` cells that placement repair strung on a net of 31 loads (0.35 ns of slew each). Both ends sit in
the lane 0 walker channel, and the capture clock comes 0.26 ns after the launch clock through the run detector's
gate. The path met the ECO's own view (+0.05 ns) and missed at sign-off, since the ECO timed the nets it changed
with placement estimates.

::

    u_lane0.u_search.u_selector.cur[3]$_DFFE_PN0P_/CLK      3.2789 ^
    place26122/X (sg13g2_buf_2)                              5.0761 ^
    place26117/X (sg13g2_buf_1)                              5.4383 ^
    place26116/X (sg13g2_buf_1)                              5.8532 ^
    place26115/X (sg13g2_buf_1)                              6.2670 ^
    u_lane0.u_search.u_run_detector.run_period[7]$_DFF_PN0_/D  11.4515 ^
                                       -0.0133   slack (VIOLATED)

The fix is in the ECO: it now repairs setup with a margin of 60 ps (was 20), times three corners, and runs twice,
the second round on its own extraction of the first round's routed layout, so that what the first round's
estimates hid is repaired with extracted wires.

In the whole run of the third pass the selector paths met. Setup missed on the port path from ``s_axis_tlast``
(above), which the setup step with the slow corner alone is for.

Functional hold at the fast corner
----------------------------------

The second pass missed hold by up to 68 ps on 25 paths into the window macros' address pins. Reading launch and
capture of the worst path (``u_merger.tok_next_q[4]`` to ``u_lane1.u_win_b_odd.u_macro/A_ADDR[0]``, fast corner):
the register is clocked at 1.25 ns and the macro at 1.63 ns. Eight delay buffers that the tree builder put in
front of the macro (``delaybuf_99`` to ``delaybuf_106``) end on a 274 fF wire to two macros, with 0.27 ns of slew
at ``A_CLK``. The macro's hold time grows with its clock slew (0.49 ns there, 0.34 ns at 4 ps), so the tree made
the macro late twice over.

``flow/macro_clock.tcl`` now runs after the tree: it puts a clock buffer beside each macro's clock pins and takes
out delay buffers that serve only macros, nearest the macro first, while the macro stays no earlier than the mean
clock of the registers that drive its inputs (slow corner, placement estimates). In the third pass it placed 23
buffers and took out 21 delay buffers:

.. list-table::
   :header-rows: 1

   * - macro (third pass, after the tree)
     - clock before, ns
     - clock after, ns
     - launch registers, ns
   * - ``u_lane0.u_win_a_even``
     - 3.306
     - 3.007
     - 2.982
   * - ``u_lane0.u_win_b_even``
     - 3.379
     - 2.975
     - 2.957
   * - ``u_lane1.u_win_a_odd``
     - 3.350
     - 3.047
     - 2.947
   * - ``u_lane1.u_win_b_odd``
     - 3.255
     - 3.048
     - 3.025

The "before" column already has the new clock buffers. In the second pass's final layout the worst window macro
clock (``u_lane0.u_win_b_odd`` ``A_CLK``) came 0.783 ns after its launch registers at the slow corner (clock
report by group). The chain and head macros hang on nets shared with registers and keep 0.2 to 0.4 ns.

In the whole run of the third pass functional hold met at every corner, worst +0.036 ns at the fast corner from
``u_merger.lit_addr_q[4]`` into ``u_lane0.u_win_b_odd.u_macro/A_ADDR[1]``, with the macro's clock slew at 0.027 ns
and its hold time at 0.340 ns.

Shift and BIST hold
-------------------

The second pass missed hold by up to 99 ps in the shift and BIST modes on 35 paths from the BIST controller into
the collars. The ECO read only the functional constraints, where ``mbist_mode`` = 0 stops the controller's clock,
and OpenSTA cannot read a second mode's constraints into a session that has read one. The ECO is now one session a
step (``flow/eco.tcl``): func, bist and shift each read their own mode's constraints and extracted parasitics at
the slow, typical and fast corners and repair setup and hold in that mode only. After each step every mode is
timed again at every corner in separate sessions (``scripts/eco_timing.tcl``), and the route step routes again
every net on a new, resized or moved instance and every net whose pins changed.

Worst slack in ns read after each step of the first round on the third pass (ECO timing sessions, extraction made
before the round, nets changed since then estimated):

.. list-table::
   :header-rows: 1

   * - after step
     - func setup, slow
     - func hold, fast
     - bist hold, fast
     - shift hold, fast
   * - (flow's layout, step's own view)
     - -0.323
     - -0.481 (all modes)
     -
     -
   * - func
     - +0.021
     - -0.053
     - -0.749
     - -0.168
   * - bist
     - +0.059
     - +0.030
     - +0.030
     - -0.168
   * - shift
     - +0.059
     - +0.030
     - +0.030
     - +0.030

The second round's extraction of the first round's layout read BIST hold -0.054 ns at the fast corner where
sign-off, on the same layout, read -0.103 ns on the same path (``u_bist_ctrl.bist_addr[7]`` into
``u_lane0.u_collar.addr[7]``, captured through the 1.6 mm clock net named under Clock tree), and func hold
-0.025 against -0.038. The second round therefore repairs hold with 80 ps of margin. In the whole run hold met in
every mode at every corner (shift and BIST +0.036 ns at the fast corner).

Electrical
----------

Four input ports reached logic without a buffer: ``mbist_mode`` (port buffering skips inputs under case analysis)
and ``scan_in[0]``, ``scan_in[4]``, ``scan_in[7]`` (the scan chains are joined after it). ``flow/buffers.tcl`` now
buffers, after placement, every input port whose loads are not all buffers. In the third pass it buffered those
four and ``test_mode``.

Three BIST mask pins of ``u_lane1.u_chain2.u_macro`` had 0.600 ns of slew against the macro's 0.595 ns. Their net
(``net27082``) ran from a ``sg13g2_buf_8`` 640 um west of the macro to five macro pins and a buffer beyond it; the
router's detour around the macro row ate the 20% margin that repair had kept at placement. The same script now
puts a buffer beside a macro's input pins when their driver lies more than 400 um away, so that the long wire
ends on a buffer input. In the third pass that is 586 nets.

In the whole run of the third pass electrical passed, 28 of 28 items, with no pin over a slew, load or fanout
limit and a buffer at every port that switches.

Antennas on SRAM pins
---------------------

The SRAM LEFs of the kit do carry antenna values: every input pin has ``ANTENNAGATEAREA`` (184 of 184, 312 of
312 and 282 of 282 pins), and the flow reads them. What the flow's checker leaves out is the macro's own Metal2
between the pin and its gates (``ANTENNAPARTIALMETALAREA``, 12 to 14 um2, up to 72 of the ratio). The stricter copy
of the kit's antenna deck (``scripts/antenna_strict.py``, now part of ``make signoff``) found 14 gates on 7 SRAM
input nets over 220 in the second pass (worst 265, ``u_lane0.u_chain2.u_macro/A_ADDR[6]``), where the checker found
none (``antenna.rst``). No run-time copy of the LEFs is needed. The ECO's route step now repairs antennas with a
40% ratio margin: in the first round on the third pass it found 8 nets and put a diode on each, and the next
check found none.

The stricter deck inside that ``make signoff`` ran to its end (38 minutes) but could not write its report: the
check was given a relative build folder, which KLayout takes from the GDS's folder. The check failed, as it should
when it cannot read a report, and the Makefile now passes an absolute folder. A rerun on a copy of that GDS
(``antenna.rst``) found two window-macro input nets over 220 (249.0 and 249.2) and four between 200 and 220,
against seven over 220 (worst 265) in the second pass. The check fails, and class 5 stays open.

Clock tree
----------

Arrival by group, slow corner, functional mode (``scripts/clock_report.tcl`` on each final layout; mean and skew
in ns). The BIST controller is read in the shift and BIST modes, where it is clocked.

.. list-table::
   :header-rows: 1

   * - group
     - second pass
     - third pass, whole run at 2c4903e
   * - lane 0 registers
     - 3.436 / 0.713
     - 3.264 / 0.977
   * - lane 0 macros
     - 3.540 / 0.807
     - 3.330 / 0.813
   * - lane 1 registers
     - 3.436 / 0.689
     - 3.253 / 0.957
   * - lane 1 macros
     - 3.557 / 0.207
     - 3.331 / 0.387
   * - distributor
     - 3.367 / 0.388
     - 3.307 / 0.412
   * - merger
     - 3.126 / 0.190
     - 3.167 / 0.189
   * - register block (``axil_clk``)
     - 3.119 / 0.039
     - 3.169 / 0.040
   * - BIST controller (shift and BIST modes)
     - 3.082 / 0.014
     - 3.256 / 0.027
   * - all registers
     - 3.400 / 0.841
     - 3.249 / 1.097

The macro work held through the tree (window macros 0.02 to 0.10 ns after their launch registers) and the
macros' clock slew fell (``u_lane0.u_win_b_odd`` ``A_CLK`` 0.027 ns at the fast corner against 0.268, and its hold
time 0.340 ns against 0.489), but the spread over the registers grew from 0.84 to 1.10 ns, and after routing and
the ECO that same macro is again 0.62 ns after its launch registers at the slow corner. Two causes are seen in the
reports and neither is fixed yet:

- The ECO's clock pin slew step put a buffer in front of 26 groups of register clock pins in the first round. Each
  buffer delays its group against the rest of its tree.
- The tree builder hung some leaf buffers on nets 1.6 mm long (``clkbuf_4_14__f_u_lane0.clk_collar``, from the
  centre to the lane 0 collar, 0.58 ns of delay in one leaf buffer at the fast corner in the first round's layout).

The spread drove the hold buffers that both ECO rounds added. Class 6 stays open.

On the final layout (fourth ECO round, ``make signoff`` at commit 0247a40, ``build/checks/clock_summary.txt``) the
groups read, slow corner, functional mode (mean / skew in ns): lane 0 registers 3.731 / 1.060, lane 0 macros
3.800 / 0.810, lane 1 registers 3.734 / 0.958, lane 1 macros 3.817 / 0.380, distributor 3.313 / 0.438, merger
3.166 / 0.189, register block 3.179 / 0.047, all registers 3.663 / 1.306. ``u_lane0.u_win_b_odd`` is clocked 0.718
ns after the mean of its fan-in registers at the slow corner (0.324 at the fast). The last two ECO rounds stopped
adding clock delay (no clock sink buffered), and hold repair on the data paths met hold (+0.036 ns at the fast
corner), but the spread is the same as on the second round's layout: the tree itself was not rebuilt, and class 6
stays open as a weakness, not as a sign-off miss.
