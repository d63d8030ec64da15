Hailsham-MF design review
=========================

The architecture was reviewed against the requirements before design work began, by
working concrete cases through it. Rows R1 to R12 are the faults found then. Rows S1
to S4 come from a second reading of the architecture against the requirements. Rows C1
to C5 come from a reading of the floorplan change that opened a 200 um routing
channel in each window row, against the requirements, and are answered by the
second full pass (*Runs*, second full pass). Rows K1 to K6 are closure findings that
changed the flow or the ECO, each read from the second pass's sign-off reports or from a
trial of the change, and answered by the third pass (*Runs*, closure). Each
of them held for the architecture as first written and is fixed in *Hailsham-MF
specification* and *Hailsham-MF interface*. Rows T1 to T8 come from a reading of the
clock change after release 1.0 (a macro gate in each lane, and the tree built in three
parts) against the requirements and the changed specification. Rows L1 to L9 come from a reading of the
tree's fourth part (the lift of the routed tree's early subtrees) against the requirements and the changed
specification, with no run read. Rows M1 to M9 come from a reading of the slow clock pins buffered in groups,
the donor nets of the ECO rounds and the last round's clock step against the requirements and the changed
specification, with no run read. Rows N1 to N9 come from a reading of the third ECO round on sign-off's corner
scaling and the two check-and-fix rounds after it against the requirements and the changed specification, with
no run read; their answers name the runs that were made for them. Run names refer to the test plan in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - In an all-0xFF block the run test at position 0 takes candidate -1, which
       wraps to 4095 in 12 bits. The match at 0 gets offset 1 and no decoder accepts
       it. Backward extension can reach below 0 the same way.
     - serious
     - A run candidate needs cur >= period, backward extension stops at the anchor
       and at candidate position 0, and an assertion checks start >= offset for
       every match.
     - edge run (all 0x00, all 0xFF, period 2 and 4 from byte 0, tiled 64-byte
       record, the text case), each block decoded
   * - R2
     - The kit's SRAM model starts unknown, so the first tag compare and then the
       walk and ``m_axis_*`` go unknown in four-state simulation.
     - serious
     - Each lane fills all 512 head entries with tag 15 and position 0 after every
       core reset.
     - four-state netlist simulation of a reset and one block, no unknown on
       ``m_axis_*``
   * - R3
     - In a uniform block every insert hits one head entry, so port B reads the
       address that port A writes at the same edge, which the macro leaves
       undefined.
     - moderate
     - The newest write is bypassed to the read and port B is disabled in that
       cycle.
     - assertion in the head wrapper, edge run with uniform and period-2 blocks
   * - R4
     - A core reset alone at beat 200 of block 7, with the source still running,
       shifts every later block boundary by 312 beats. An early or late ``tlast``
       does the same.
     - serious
     - ``tlast`` ends a block, short blocks are compressed at their length, extra
       beats are dropped up to ``tlast``, and a cut output block is ended by a
       terminator (S1, S3).
     - framing run, resets run
   * - R5
     - Shifting 0101 through a scan chain that holds a reset synchroniser resets
       the domain during shift.
     - serious
     - With ``test_mode`` high the reset port bypasses its synchroniser.
     - scan shift simulation through every chain with an alternating pattern
   * - R6
     - If the core reset also resets the divider, ``axil_clk`` stops during the
       reset and can restart one core cycle late, out of phase with a master on its
       own divided clock.
     - moderate
     - Only the joint reset clears the divider, and ``axil_phase`` gives the phase
       at the boundary.
     - resets run (``rst_n`` alone, odd and even lengths, at each core cycle of an
       AXI4-Lite transfer)
   * - R7
     - The sign-off cell ceiling of 62,000 lets synthesis grow to 93,000 cells
       unnoticed.
     - moderate
     - None. The ceiling is twice the estimate because synthesis settings alone move
       the count by half, and ``CMP_BYTES`` is set to meet the 31,000 estimate.
     - cell count of each synthesis in the README's table
   * - R8
     - IR drop checked at the whole run's average power. A four-block run has both
       lanes busy only about 92% of the time, so 1.6% over the run is about 2.1% at
       1.25 times sustained power.
     - moderate
     - The power and IR checks use the window between ``sustained_start_ns`` and
       ``sustained_end_ns`` from the workload run.
     - sign-off power and IR on the workload run's activity
   * - R9
     - A ring on TopMetal1 alone cannot be built, since two rails cross each other's
       straps. A 5 um Metal5 side drops about 20 mV of the 24 mV at 1.25 times.
     - serious
     - Metal5 ring sides north and south, 15 um or wider, TopMetal1 east and west,
       tap pins on TopMetal1 over the ring, and a drop budget in the specification.
     - power grid check at the floorplan in CI, sign-off IR
   * - R10
     - Four blocks at S = 27,000 measured from first beat to last output give 243
       bytes a kilocycle, below 250. DRAIN is about four cycles a sequence, up to
       1,700 cycles, not 600.
     - moderate
     - The figure is the input rate over the sustained window of a run of eight or
       more blocks, S is budgeted at 24,000 (aim 20,000), and DRAIN is modelled a
       sequence at a time.
     - model's S and D on the workload, workload run
   * - R11
     - The core's 4.8 mm2 was taken for the die, and the bands (1,715 um) left no
       room for the ring. Fitting the ring inside that outline would raise the
       utilisation to 55.9%.
     - moderate
     - The core comes from 53% utilisation, the 1.6:1 outline is the die with the
       ring between die and core, and the bands are re-budgeted to the core height.
     - floorplan run, CI floorplan check of utilisation and macro legality
   * - R12
     - Macro address and data hold at the slow corner (up to 0.85 ns) exceeds a
       register's 0.45 ns clock to output on about 4,000 macro inputs.
     - note
     - Counted in the cell area (about 0.06 mm2), constant inputs tied, macro clock
       arrival set with the capture setup in view.
     - hold repair counts after clock tree synthesis, in the run records
   * - S1
     - After power-on, or any core reset between blocks, dropping beats up to the
       next ``tlast`` discards the first good block.
     - serious
     - An input in-block flag, cleared only by the joint reset. Beats are dropped
       only if it was set.
     - resets run (reset between blocks, reset in the middle of a block)
   * - S2
     - Asynchronous assertion of one reset changes registers at any point of the
       cycle (DEPTH, the port handshakes), untimed, while the other side runs on.
     - moderate
     - Both resets are sampled on ``core_clk`` for assertion as well as release, so
       every clear is timed as recovery and removal.
     - resets run, recovery and removal checks in sign-off timing
   * - S3
     - After a core reset that cuts an output block, the formatter cannot tell the
       fragment from the next block.
     - serious
     - After a core-only reset with the output in-block flag set, a terminator beat
       with ``tkeep`` = 0 and ``tlast`` = 1 is sent first.
     - resets run, framing run
   * - S4
     - With an odd number of blocks the throughput window can cover part of a
       two-lane period. Nine blocks at a period of 37,000 cycles print 262 while the
       true rate is 221.
     - moderate
     - The workload run uses an even number of blocks (eight), so the window covers
       whole periods.
     - workload run
   * - C1
     - Cells may be placed in the channel, and their pins take Metal2 tracks that
       the about 460 crossing nets of a lane need. At 50% density the channel could
       lose a hundred Metal2 tracks and overflow.
     - serious
     - None needed while global route shows no overflow: the crossing nets mostly
       take Metal4, which is 85% free at the global-route adjustments. A partial
       placement blockage in the channel is the fallback.
     - second full pass, global route: no overflow on any layer, Metal2 at 32% and
       Metal4 at 11%, wirelength 5.77 m against 6.53 m without the channel
   * - C2
     - Every crossing net enters the channel from a 170 um walker channel that
       already carries the 96-bit chain read and the 128-bit copy A read, so the
       horizontal tracks beside the opening could overflow.
     - moderate
     - None needed while global route shows no horizontal overflow there.
     - second full pass, global route: no overflow on Metal3 or Metal5
   * - C3
     - The macros block Metal1, so the rows in the channel are separate 200 um
       segments that only TopMetal1 straps with stacks down to Metal1 can feed.
     - minor
     - The TopMetal1 straps (75.6 um pitch per rail) cross every channel, two to
       three of each rail.
     - flow's supply check after legal placement (check_power_grid on both rails),
       sign-off grid and IR drop
   * - C4
     - The plan gave 10 um between the window macros, while the macros' keep-outs
       of 10 um each put them 20 um apart.
     - minor
     - Each macro has a 10 um keep-out, and the channel is measured between the
       macros' edges.
     - floorplan check in CI
   * - C5
     - Only the copy A row of the floorplan table stated the channel, so a script
       written from the copy B row could close it.
     - minor
     - The copy B row states the channel too. Both rows are placed from the same
       x positions by the floorplan script.
     - floorplan check in CI, layout picture
   * - K1
     - The tree builder put delay buffers in front of the window macros' clock pins
       and ended them on long wires: a window macro was clocked 0.38 ns after the
       register that drives its address, with 0.27 ns of slew at its pin, which
       raises the macro's hold time. Hold missed by 68 ps on 25 paths.
     - serious
     - After the tree, a clock buffer beside each macro's clock pins, and delay
       buffers that serve only macros taken out while the macro stays no earlier
       than the mean clock of its launch registers (``flow/macro_clock.tcl``).
     - third pass, clock tree step (window macros 0.02 to 0.10 ns after their
       launch registers). After routing and the ECO, ``u_lane0.u_win_b_odd`` is
       again 0.72 ns after its launch registers at the slow corner; hold repair on
       the data paths met hold in the final whole run (+0.036 ns, fast corner),
       and the late macro clock stays open as a weakness (K7)
   * - K2
     - ``mbist_mode`` and three scan inputs reached logic without a port buffer:
       port buffering skips inputs under case analysis, and the scan chains are
       joined after it.
     - moderate
     - Every input port whose loads are not all buffers gets one after placement
       (``flow/buffers.tcl``).
     - third pass, sign-off electrical (port buffers)
   * - K3
     - A macro input driven from 640 um away came out over the macro's slew limit
       after routing, although repair kept 20% margin at placement.
     - moderate
     - A buffer beside a macro's input pins whose driver lies more than 400 um
       away (586 nets in the third pass).
     - third pass: sign-off electrical passed in the first whole run, failed in
       the next two on a net that the second ECO round made (``wire34290``, not a
       macro input that the flow buffered), and passed in the final one (K9)
   * - K4
     - The ECO read only the functional constraints, under which the BIST
       controller is not clocked, so shift and BIST hold were never repaired.
     - serious
     - One ECO session for each mode with that mode's constraints at three
       corners, every mode timed again after each step, and a second round on its
       own extraction.
     - ECO timing sessions of both rounds; sign-off of the first whole run met
       hold in every mode (+0.036 ns)
   * - K5
     - The flow's antenna checker leaves out an SRAM's own Metal2 between pin and
       gates, so SRAM inputs up to a ratio of 265 passed it.
     - serious
     - Antenna repair in the ECO keeps 40% under the limit, and the stricter copy
       of the kit's deck runs on the final GDS in ``make signoff``.
     - stricter antenna check of the third pass (``scripts/antenna_strict.py``):
       two nets over 220 (249) against seven after the first two ECO rounds; no
       gate over 200 after the diode step of K8
   * - K6
     - The ECO's route step found the nets to route again from changed instances
       only, so nets whose pins were swapped on an unchanged gate kept their old
       wires and failed the router's connectivity check (DRT-0206) in a trial.
     - serious
     - The route step compares each net's pins with a snapshot taken before the
       first edit as well.
     - ECO trial on the second pass's layout (624 nets, 0 violations). The first
       whole run then showed 362 nets of new repair cells unrouted (no wire nor
       guide at ``-start_incremental``); the route step now makes them anew and
       fails on any net left without a wire, and routing and parasitics pass in
       the final whole run
   * - K7
     - The ECO's clock pin slew step judged every ``*/CLK`` pin at the slow corner
       against 0.15 ns, clock gates included, which sign-off's clock slew check
       does not count. It buffered the two lane gates' clock twice, which put lane
       0's tree 0.22 ns after the merger's: hold -0.063 ns into
       ``u_lane0.u_win_b_odd`` at sign-off, after a repair that had not seen the
       buffer's routed wire.
     - serious
     - A third ECO round (``eco3``) on the second one's layout with a threshold of
       0.40 ns, over every clock pin of that layout, so that it buffers no clock
       sinks; its repairs then see the clock as routed.
     - third pass, ``eco3`` round and its sign-off run at 9fb3c50 (setup +0.063
       ns, hold +0.028 ns at the fast corner, every mode), and the final round's
       at 0247a40 (+0.063 and +0.036 ns)
   * - K8
     - ``repair_antennas -ratio_margin 40`` left the cumulative ratio alone: the
       flow's checker read 185.9 on ``u_lane0.u_win_b_odd.u_macro/A_ADDR[7]``, found
       no violation, and the stricter deck read 249.0 there with the macro's own
       Metal2.
     - serious
     - Before the last rounds' repairs, an ``sg13g2_antennanp`` beside each SRAM
       input whose net the checker reads over 120 of its limit of 200
       (``scripts/eco_diodes.tcl``; 31 nets on the second round's layout).
     - stricter antenna check of the GDS of ``eco3`` (commit 9fb3c50) and of the
       final round (commit 0247a40), own check in ``make signoff``: no gate over
       200 on either
   * - K9
     - The ECO's ``repair_design`` decides on estimated wires, and kept a buffer
       (``wire34290``, ``sg13g2_buf_1``) on a net routed to 324.6 fF against 300,
       and a second one on a slew miss, through a whole round whose own extraction
       read the same wire.
     - moderate
     - Before the last round's repairs, the drivers of pins over a load or slew
       limit on the extracted wires at the slow corner are sized up to drive 8;
       any other driver over a limit stops the round (``scripts/eco_loads.tcl``).
     - third pass, last ECO round (three drivers sized) and its whole ``make
       signoff`` at 0247a40: electrical passed (worst slew 0.547 ns against 0.595
       at an SRAM input), SIGNOFF PASS
   * - T1
     - The stream output budget (4.54 ns from the output register to the east pins) has
       no clock latency term, so a balance that delays the merger's output registers to
       the latest group's mean would eat into it.
     - minor
     - None needed: sign-off counts the port budgets from the mean clock arrival at the
       registers, and the flow reads the constraints again after the balance. The
       port skew check holds the port registers within 300 ps of that mean.
     - sign-off slack and port skew on the routed layout
   * - T2
     - With the macros on a gate of their own at the root, a macro and its launch and
       capture registers share only the root of the tree, so 5% OCV applies to about
       2 ns more of unshared clock path on each side than under the lane gate.
     - moderate
     - Kept: the balance brings the mean arrival down from 3.66 ns to about 3.3 ns at
       the slow corner, so the unshared latency is about that of release 1.0. The
       hold repair of the flow sees the balanced tree.
     - setup and hold at every corner and mode on the routed layout
   * - T3
     - The macro target is one-sided: a macro early against its launch registers
       shortens the macro input setup paths, and nothing limits it but the spread.
     - moderate
     - The balance brings each macro group to the common mean within 50 ps, and the
       clock record reports each macro against its launch registers on both sides.
     - clock tree record, macros against their launch registers
   * - T4
     - A balance of group means leaves the spread inside a group (a tree across the
       window rows, slew buffers on some sinks only, routing detours), and is made at
       the slow corner only.
     - moderate
     - The balance runs after the slew buffers, and the last ECO round balances the
       groups behind the gates again on the extracted wires. The spread inside the
       groups that span a window macro row stays open (0.5 to 0.75 ns on the flow's
       layout of the first run).
     - clock tree record of the routed layout at the slow and typical corners, in
       ``make own-checks``
   * - T5
     - If clusters mix gate clock pins with ungated registers, the root group's delay
       has nowhere to go but ahead of a gate.
     - moderate
     - The root group's delay goes in ahead of the topmost buffers that serve
       registers only, and ahead of each bare register clock pin on a net that also
       leads to a gate, never on the shared net.
     - the flow's clock tree step (no delay buffer leads to a gate)
   * - T6
     - The buf_2 delay chains are put in after the clock pin slew check, and the
       requirements ask for the slew at every pin of the tree.
     - moderate
     - The clock tree record reads the slew at every pin of the tree on the routed
       layout, and the last ECO round buffers the clock pins that routing left over
       the tree step's limits.
     - clock tree record at the slow and typical corners (the fast corner is not
       read)
   * - T7
     - In idle the divider's gate opens every other cycle, so its output tree to the
       register block gate switches, which the specification left out.
     - minor
     - The idle paragraph of the power plan names it.
     - idle power of the power check
   * - T8
     - The one-lane run's window starts before both lanes' head fill has ended, so a
       little of the other lane's fill is counted as one-lane power.
     - minor
     - None: the testbench and its windows are fixed for the power measurement. The
       idle window starts after the fill, and the power check finds every macro enable
       low in it.
     - power check (idle window)
   * - L1
     - A net that feeds both a gate and early registers would take the registers'
       delay ahead of the gate, or leave them under the floor. A sink lifted with its
       net's bunch could pass the latest sink.
     - moderate
     - Subtrees and nets that lead to a gate are left out of the lift, and a bunch of
       registers is lifted only when its latest pin stays at or before the latest sink.
     - clock tree record (delay buffers ahead of gates, spread), slow corner
   * - L2
     - A group whose own span is over 0.40 ns cannot be lifted whole, and the text gave
       no rule for its branches.
     - moderate
     - The lift takes the branches of such a subtree one by one (specification
       changed).
     - clock tree record (spread), slow corner
   * - L3
     - A lifted macro subtree can leave a macro more than 0.25 ns after its launch
       registers, and take slack from the chain's DOUT paths.
     - moderate
     - None in the lift itself. The clock tree record holds every macro to the target,
       and sign-off times the DOUT paths.
     - clock tree record (latest macro), slow corner; slack, every mode and corner
   * - L4
     - Paths captured in a lifted subtree lose hold, at the macro inputs, on scan hops
       and between groups.
     - moderate
     - The lift is a step ahead of the round's repairs, which repair setup and hold in
       every mode at every corner on the lifted tree (specification changed).
     - slack (hold) at the fast and typical corners, every mode
   * - L5
     - Slew buffers put in after the lift add delay on the latest, far sinks.
     - minor
     - The floor leaves 0.10 ns to the spread target for them and for routing.
     - clock tree record (spread) on the final layout
   * - L6
     - The slew step reads clock pins of registers, macros and gates only, not the
       inputs of tree buffers behind a new delay buffer.
     - minor
     - A delay buffer drives one buffer input beside it. Every pin is held to its
       Liberty limits by sign-off.
     - electrical
   * - L7
     - The root group's delay buffers switch in idle and were not in the power
       estimate.
     - minor
     - None.
     - idle power of the power check
   * - L8
     - In BIST mode the collars capture the macros' DOUT, and the lift does not
       balance a macro against its collar.
     - minor
     - None in the lift. Sign-off times the BIST mode at every corner.
     - slack, BIST mode
   * - L9
     - The text said that no buffer goes ahead of a gate while the slew step buffers
       gate clock pins, and left the root group out of the second balance.
     - wording
     - The specification now says that no delay buffer goes ahead of a gate. The
       second balance changes the groups behind a gate that drives no other gate, since
       a changed net of the root's tree takes its placement estimate.
     - none needed
   * - M1
     - The donor's source was tied to a gate only in words. A net ahead of a walk
       unit's gate, or one behind a further gate, would clock the moved registers in
       the wrong phases.
     - moderate
     - A donor must be reached from the same gate output, or from the root, through
       tree repeaters alone, and may lead to no gate (specification changed). The
       script walks each net up through repeaters to the first gate or the port.
     - equivalence of the RTL and the routed netlist; the bench on the routed
       netlist; one-lane power
   * - M2
     - Taking the earliest donor can move most of a macro's launch registers more
       than 0.10 ns earlier and leave the macro over 0.25 ns after them, and it takes
       setup time from the paths that they capture.
     - serious
     - None in the donor rule. Groups are a few registers beside a slow net, and the
       repairs after the clock step and sign-off see the paths.
     - clock tree record (latest macro), slow corner; slack, every mode and corner
   * - M3
     - The last round's own edits are timed on estimates and routed, and nothing
       measures them before the layout leaves the flow, nor falls back to the second
       round's layout when it is worse.
     - serious
     - Sign-off extracts the final layout and times every mode at every corner, and
       the own checks read the clock targets on it. No fall-back to the second
       round's layout is built.
     - sign-off slack and electrical; clock tree record on the final layout
   * - M4
     - Slew buffers put in after the lift, and a lift that keeps its first latest
       sink, move the latest sink, so the last round never passes through.
     - moderate
     - The clock step reads the parasitics again after its slew buffers and the lift
       follows the latest sink of each round (the lift had taken a subtree 0.3 ns
       past the latest on the first round's layout).
     - clock tree record (spread) on the final layout; the last round's log
   * - M5
     - A group had no defined first pin, no size limit and no named cell.
     - moderate
     - Pins join groups in the database's order and each group gets an sg13g2_buf_8
       (specification changed). No size limit, since a group lies within 200 um.
     - clock pin slew at the typical corner (sign-off and the clock tree record)
   * - M6
     - A donor's slew is not checked after its new load, and a donor that also feeds
       a gate falls under two lift rules.
     - moderate
     - A donor may lead to no gate. Each donor takes one buffer input per group, and
       the clock step buffers slow pins again after its lift.
     - clock pin and gate clock pin slew at the typical corner; electrical
   * - M7
     - A repeater left with antenna diodes alone is either left switching or taken
       out with its diodes floating.
     - moderate
     - The repeater is taken out with its net and its diodes, and so on up the tree
       (specification changed). The round's route step repairs antennas on the whole
       layout after.
     - antenna (flow's checker, sign-off, stricter deck); LVS
   * - M8
     - A donor within 100 um can lie across a macro row, and its route then makes the
       same detour.
     - moderate
     - None. The distance is a straight line.
     - clock tree record (spread, clock pin slew) on the final layout
   * - M9
     - The slow-pin buffer's cell was not named, and a check that finds delay buffers
       by name could count a slew buffer ahead of a gate as one.
     - wording
     - The specification names sg13g2_buf_8. The clock tree record takes the ECO's
       delay buffers by their round's prefix (eco2_clock_delay_*) and its slew
       buffers apart (it had matched eco_*, the last round's slew buffers).
     - clock tree record (delay buffers ahead of gates)
   * - N1
     - The last check-and-fix round can repair and route again, and nothing but
       sign-off times what its route step did (the third round's route step took
       28 ps of setup and 73 ps of hold in the run at ff5bc77).
     - serious
     - None in the flow. Sign-off extracts and times the final layout, and each
       round's log says whether it passed the layout through or repaired it. A
       third check round would cost about ten minutes when it passes through.
     - sign-off slack and electrical on the final layout; the last round's log
   * - N2
     - The pass-through levels (5 ps of setup, 20 ps of hold) are not tied to
       sign-off's own timing, and the one gap on record (64 ps of hold) is larger
       than both.
     - serious
     - The check rounds time on sign-off's scaling and read the constraints again
       once the parasitics are in, so that the port budgets count from sign-off's
       reference pin (specification changed). On the final layout of the run at
       ff5bc77 such a session read setup -0.0055 ns and hold -0.0024 ns where
       sign-off read -0.0077 and -0.0024 ns. The remaining 2 ps is under the setup
       level.
     - a session on that layout (*Clock tree* records); sign-off slack
   * - N3
     - The clock step lifts and buffers on the kit's scaling while the repairs and
       sign-off use sign-off's, so a clock pin near the slew bar could read over it
       at sign-off.
     - moderate
     - None. At the slow corner the kit's scaling multiplies resistance by 1.17 and
       capacitance by 1.10, sign-off's capacitance alone by 1.12, so the kit's
       reading of a clock wire is the slower one. The clock targets are those of the
       clock tree record, which uses the kit's scaling.
     - clock pin slew at sign-off (electrical); clock tree record
   * - N4
     - The check rounds have no clock step, yet their route steps can move clock
       wires, and a subtree, macro or clock pin can then miss a clock target.
     - moderate
     - None in the rounds. Their repairs do not edit clock nets, and the clock tree
       record on the final layout measures every target.
     - clock tree record on the final layout
   * - N5
     - The buffer beside a strongest logic cell is not specified: which loads move,
       clock gates and tie cells, its site, antennas and scan.
     - moderate
     - Every load of the net moves to the buffer, which is placed at the driver and
       legalised with every other cell held. Clock nets are left to the clock step
       and the repairs (specification changed). The route step repairs antennas on
       the new nets, and the repair steps that follow time every mode.
     - the loads step's log; sign-off hold, antenna and electrical; scan shift
   * - N6
     - The 80 ps of hold margin was derived from a gap seen with the kit's scaling,
       yet the third round keeps it on sign-off's scaling, and the check rounds use
       50 ps and 20 ps.
     - moderate
     - The scaling's share of that gap (26 ps) is gone on sign-off's scaling. The
       route step's share stays (about 47 ps in the run at ff5bc77), and the check
       rounds route fewer nets. Not measured beyond that run.
     - sign-off hold at the fast corner; the rounds' logs
   * - N7
     - A driver that the loads step cannot mend keeps it finding something, so no
       round passes through; fanout is not among its checks.
     - moderate
     - The rounds are a fixed list, so nothing loops. A driver left over counts as a
       change and goes to the functional step's repair_design, which also mends
       fanout on the Liberty and SDC limits.
     - sign-off electrical; the loads step's log
   * - N8
     - Each round adds run time, and a threshold of a few picoseconds can make a
       rerun repair where the first run passed through.
     - moderate
     - Every flow and ECO session runs on eight threads, and each round writes its
       decision to its log and its stage times to eco_times.txt. A round that passes
       through takes about ten minutes.
     - scripts/run_times.py; the release run against runs/signoff.csv
   * - N9
     - "Setup is clean" has no figure, and the text does not say that every mode is
       timed again after each repair step.
     - wording
     - Setup at 0 ns or better (specification changed). The rounds time every mode
       at every corner after each repair step, and their logs print each reading.
     - the rounds' logs
