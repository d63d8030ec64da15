Hailsham-MF specification
=========================

Hailsham-MF is the LZ4 hash-chain match finder of the recorder controller. It takes
4 KB blocks on a 64-bit AXI4-Stream, compresses each block on its own, and sends one
LZ4 block per input block, in input order, on a second 64-bit AXI4-Stream. It is one
flat block, ``hailsham_mf``, in IHP SG13G2 with a 115 MHz core clock.

Two identical lanes take alternate blocks. A lane holds its block in its own macros,
searches it, and keeps the result in place until the shared merger reads it out. The
shared part also contains the input distributor, the AXI4-Lite registers, the memory
BIST controller, the clock divider and the reset synchronisers.

- Module names start with ``hmf_``. The lanes are ``u_lane0`` and ``u_lane1``.
- The modes are ``func``, ``shift`` (full-scan shift at 25 MHz) and ``bist``.
- The ports and registers are specified in *Hailsham-MF interface*.
- ``CMP_BYTES`` (4 to 8, default 4) sets how many bytes the extender compares per
  cycle. It changes cycle counts only, never the output. The delivered design uses 4,
  the width that comes nearest the planned 31,000 cells (run record *Cell count and
  compare width*).

Data flow
---------

The distributor gives the first block after each core reset to lane 0, the next to
lane 1, and so on. A one-beat register in the distributor takes the next beat while
the loading lane writes the last one, and the lane takes one beat in eight cycles, so
the 512 beats of a full block are accepted over at least 4084 cycles. The input waits
while the next lane in turn is busy.

Each lane then runs LOAD, SEARCH and DRAIN. LOAD writes the block into two copies of
the window and builds the hash chains. SEARCH finds the matches and writes each match's
description into the window. The lane then waits until the merger reaches its block,
and DRAIN hands the window's contents to the merger. The merger drains the lanes in
block order, packs the LZ4 bytes into 64-bit words and sends them.

Memories
--------

Every macro is the kit's SRAM behind a wrapper, with the macro instance named
``u_macro`` inside it. Each lane has eight.

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 40

   * - table
     - macro
     - instances in the lane
     - organisation
   * - head
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - ``u_head``
     - 512 entries, each {tag[3:0], pos[11:0]} in bits [15:12] and [11:0]
   * - chain
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - ``u_chain0`` to ``u_chain2``
     - one 96-bit word {chain2, chain1, chain0} per 8 positions, link of position
       p in word p[11:3] at bits [12*p[2:0] +: 12]
   * - window
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``u_win_a_even``, ``u_win_a_odd``, ``u_win_b_even``, ``u_win_b_odd``
     - copies A and B, each split by 8-byte word w into an even bank (w[0] = 0)
       and an odd bank (w[0] = 1), both at address w[8:1]

Any 8 bytes from byte address a lie in words a>>3 and (a>>3)+1, which are in
different banks. One access to both banks of a copy therefore returns 16 bytes, and a
byte rotator picks the 8. Copy A serves the candidate side of the search. Copy B
serves the current side and afterwards holds the lane's output until it is drained.

We use the macros as follows.

- A_DLY and B_DLY are tied to 1.
- MEN, REN and WEN are high only in a cycle in which the port is accessed.
- Address and enables are presented before clock edge t, and DOUT changes late in the
  cycle after edge t. DOUT is registered at edge t+1 with no logic in front. The
  window's DOUT may pass one 2:1 select first.
- A macro holds DOUT until the next read of that port. A write with REN low leaves
  DOUT unchanged.

Port use by phase:

=========  =====================  ====================  ===========  =====================================
phase      head                   chain                 copy A       copy B
=========  =====================  ====================  ===========  =====================================
FILL       A writes               off                   off          off
LOAD       B reads, A writes      A writes (bit mask)   writes       writes
SEARCH     off                    B reads               reads        reads, token writes (byte mask)
DRAIN      off                    off                   off          reads
BIST       BIST ports             BIST ports            BIST ports   BIST ports
=========  =====================  ====================  ===========  =====================================

Lane phases
-----------

FILL
   After the core reset ends, each lane writes all 512 head entries with tag 15 and
   position 0 through port A, one a cycle. The lane is free after these 512 cycles.
   A beat offered during the fill that follows a core reset is taken in the 513th to
   520th core cycle after the reset ends.
   The lane's 4-bit block tag is 0 after reset and counts up after every block the
   lane loads, wrapping from 15 to 0. The fill leaves no head entry unknown in
   simulation. A filled entry first matches in the lane's 16th block, and then it
   names position 0, which is a real position.

LOAD
   The lane takes one beat in eight cycles from the distributor's one-beat register
   and writes it at the same address into copy A and copy B. The hash unit inserts one position a cycle. A position needs
   the 5 bytes from it onward, so the positions of one beat are inserted once the
   next beat has arrived. A block of N bytes loads in about N cycles.

SEARCH
   The lane samples the depth register when SEARCH starts and keeps that value for
   the block. It runs the search below, writes each finished token into copy B, and
   keeps the length of the first literal run in the lane register ``first_lits``.
   At the end it raises ``out_ready``.

DRAIN
   When the merger reaches the lane's block it reads copy B through the lane's drain
   port. The port takes one unaligned 8-byte read a cycle and returns the data in the
   third cycle after the request. The lane is free for its next block once the merger
   has read the whole block out of it, which is up to 5 words (4 in the merger's
   buffer and the word offered) before the block's last word is transferred.

A lane cannot load its next block before it has been drained. While one lane
searches, the merger can drain the other lane.

The reference model only estimates cycles, so for the test vectors the cycles from
each block's last beat to its first output word, and from there to its last output
word, must equal those recorded on the frozen RTL.

Search algorithm
----------------

The model and the RTL must produce identical bytes, so the search is specified
exactly. Positions in a block of N bytes run from 0 to N-1, where N = 8 x beats.

Hash
   For position p, the five bytes b0 to b4 = block[p..p+4] form the 40-bit value
   u = b0 | b1<<8 | b2<<16 | b3<<24 | b4<<32. The 9-bit hash is
   h(p) = (u ^ u>>9 ^ u>>18 ^ u>>27 ^ u>>36) & 0x1FF.

Insertion
   For p = 0 to N-5 in order, the hash unit reads e = head[h(p)], writes
   head[h(p)] = {tag, p}, and writes link[p] = e.pos when e.tag equals the lane's tag.
   Otherwise it writes link[p] = p, which is the null link. Positions N-4 to N-1 are
   not inserted, and their links keep older values that the walk never reads.

Head bypass
   Inserts with the same hash in consecutive cycles meet in the head table's
   read-modify-write. The newest write in flight is bypassed to the read, and port B
   is not enabled in a cycle in which the bypass serves the read, because the macro
   does not define a read and a write of one address at one edge.

Run test
   The current position cur is in a run of period P when cur >= P and the 8 bytes
   from cur equal the 8 bytes from cur-P. We try P = 1, 2 and 4 in that order. In a
   run the only candidate is cur-P, with no chain reads, and the depth is not used.
   The 8 equal bytes guarantee a forward match of at least 7 bytes, so the match is
   always taken and the search jumps over the run.

Walk
   Outside a run the walker starts at x = link[cur] and follows links. Each link
   visited is a candidate. The walk stops after DEPTH candidates (the depth register,
   0 to 31) or at a link that is not below the candidate it came from. That second
   rule ends the walk at the null link and at any stale link (left by a block 16
   blocks earlier with the same tag) that points at or above its own position. A
   stale link that points below is a real position in the block, and the compare
   judges it. With DEPTH = 0 only run candidates are used.

Forward extension
   f counts equal bytes block[q+i] == block[cur+i] from i = 0, stopping at the first
   mismatch or when f reaches limit = N-5-cur. A match therefore ends at or before
   N-5. A candidate with f below 5 is dropped.

Backward extension
   b counts equal bytes block[q-1-j] == block[cur-1-j] from j = 0. It stops at the
   first mismatch, when cur-1-j falls below the anchor (the end of the last match, 0
   at the start), or when q-1-j falls below 0. Bytes below position 0 never compare
   equal.

Selection
   The selector keeps the candidate with the largest f + b. On a tie the earlier
   candidate in walk order, which is the nearer one, stays. The best candidate is
   taken at once (greedy). The match starts at cur-b with offset cur-q and length
   f+b, and cur and the anchor move to cur+f. Without a match, cur moves on by one.

The whole search for one block, with DEPTH as sampled at SEARCH start:

::

   anchor = 0
   cur = 0
   while cur <= N - 12:
       limit = N - 5 - cur
       period = first P in (1, 2, 4) with cur >= P and
                block[cur+i] == block[cur+i-P] for i in 0..7
       if period:
           candidates = [cur - period]
       else:
           candidates = []
           previous = cur
           x = link[cur]
           while len(candidates) < DEPTH and x < previous:
               candidates.append(x)
               previous = x
               x = link[x]
       best = none
       for q in candidates:                      # nearest first
           f = forward(q, cur, limit)
           if f < 5:
               continue
           b = backward(q, cur, anchor)
           if best is none or f + b > best.f + best.b:
               best = (q, f, b)
       if best is none:
           cur = cur + 1
       else:
           take match (start = cur - b, offset = cur - q, length = f + b,
                       literals before = cur - b - anchor)
           cur = cur + f
           anchor = cur
   last literals = N - anchor

Every match taken satisfies the following, and an assertion in the RTL checks the
first of them for every match.

- start >= offset, so the source never lies before position 0.
- 1 <= offset <= 4095 and length >= 5.
- start <= N-12 and start + length <= N-5.

The last literal run is at least 5 bytes when N >= 12. A block shorter than 12 bytes
is all literals.

Chain walk pipeline
-------------------

A chain hop takes two cycles, and a candidate's first verdict is registered five
cycles after the chain read that found it.

=====  ==============================================================================
cycle  work
=====  ==============================================================================
0      the chain address of the word holding link x is issued at edge 1
1      chain macro access, the 96-bit word is registered at edge 2
2      link select and run test, then the next chain address and the candidate's
       copy A address are both issued at edge 3
3      copy A access, 128 bits registered at edge 4
4      byte rotate, registered at edge 5
5      compare with the current bytes, the first verdict is registered at edge 6
=====  ==============================================================================

- Hops go on while verdicts are pending. With a hop every two cycles and a verdict
  five cycles after its chain read, up to three candidates are in flight.
- A first verdict with all ``CMP_BYTES`` equal and the limit not reached stalls the
  hops while the extender reads copy A, ``CMP_BYTES`` a cycle, forward and then
  backward.
- The current bytes are prefetched from copy B ahead of cur, so copy B is in neither
  loop. The token writes share copy B with the prefetch, and the walk unit orders
  the two itself.
- The next position's first chain read may start before the last verdicts of the
  current walk return. It is dropped if a match is taken. This changes cycles only.

Output format
-------------

Each input block gives one LZ4 block, and the blocks leave in input order. A
sequence is a token byte, the literal-length extension bytes, the literals, a 16-bit
little-endian offset and the match-length extension bytes. The token's high nibble
is min(literals, 15) and its low nibble is min(length-4, 15). A field of 15 is
continued in extension bytes in the usual LZ4 way (bytes of 255 while the remainder
is at least 255, then the remainder). The last sequence holds only the last literal
run, with no offset.

The search keeps the LZ4 end rules. The last 5 bytes of a block are literals, and no
match starts after position N-12.

The bytes are packed little-endian into 64-bit words (byte 8w+k of the block's output
in tdata[8k+7:8k] of word w). ``tkeep`` marks the bytes of the last word and ``tlast``
ends the block. The smallest output (a 1-beat block) is 9 bytes in 2 words, and the
largest (4096 bytes with no match) is 4114 bytes in 515 words.

Tokens in copy B
~~~~~~~~~~~~~~~~

There is no memory for an output buffer, so each lane builds its output in place in
copy B. Candidates are read from copy A, and the current side never reads more than
4 bytes below the anchor (the run test). A match's token is written only when the
next match is taken, and by then the current side works beyond the end of that next
match, so the bytes under the token are not read again. The lane therefore writes
the match's 40-bit token over the first five bytes of the match, with the byte mask.
The literals stay where they are.

This is why the minimum match is 5 bytes rather than LZ4's 4. A 4-byte match would
have no room for its own token.

A token also holds the length of the literal run that follows its match. That length
is known only when the next match is taken or SEARCH ends, so the lane keeps the
newest token in a register until then and writes it at bytes start to start+4,
byte i holding T[8i+7:8i].

========  ==========  ===========================================================
bits      field       meaning
========  ==========  ===========================================================
11:0      offset      cur - q of the match, 1 to 4095
24:12     length      match length in bytes, 5 to 4091
37:25     lits_after  literal bytes between this match's end and the next match's
                      start, or N minus this match's end for the last match
39:38     (zero)      written as 0
========  ==========  ===========================================================

The first literal run (before the first match, or N when there is none) is in
``first_lits``. The merger walks the block from position 0:

::

   position = 0
   literals = first_lits
   while position + literals < N:
       read the token at t = position + literals
       send token byte, literal extension, block[position .. t-1],
            offset (2 bytes), match extension
       position = t + length
       literals = lits_after
   send the last sequence with block[position .. N-1]

Each token's address depends on the token before it, so the drain spends about four
cycles a sequence plus one cycle for every 8 literal bytes.

Floorplan
---------

The die is a 1.6:1 rectangle with its long side east-west, and the power ring lies
between the die edge and the core. Each lane's macros form three rows, with lane 0 at
the south edge and lane 1 its mirror image about the centre line. The sizes are
derived under Sizes and margins.

Macros whose pins face each other share a channel, so the 96-bit chain read and the
128-bit copy A read reach the walker without crossing a macro row. The macros' pins
lie on their south edge, so a row with pins facing north is mirrored (MX).

From south to north:

.. list-table::
   :header-rows: 1
   :widths: 24 10 46 20

   * - band
     - height (um)
     - content
     - orientation
   * - lane 0 chain row
     - 219.77
     - on the south core edge, ``u_head`` then ``u_chain0``, ``u_chain1``,
       ``u_chain2`` from west to east
     - MX, pins north
   * - lane 0 walker channel
     - 170
     - hash unit at the west end next to the head macro, walker, copy A capture and
       rotator, extender, selector
     -
   * - lane 0 copy A row
     - 118.78
     - ``u_win_a_even`` west of ``u_win_a_odd``, centred over ``u_chain1``, with a
       200 um routing channel between them
     - R0, pins south
   * - gap
     - 10
     - keep-out between the two window rows
     -
   * - lane 0 copy B row
     - 118.78
     - ``u_win_b_even`` and ``u_win_b_odd``, back to back with copy A, with the
       same channel between them
     - MX, pins north
   * - centre
     - 430
     - lane 0 current side (copy B capture, prefetch, run detector, token writes),
       shared logic, lane 1 current side
     -
   * - lane 1 copy B row
     - 118.78
     - as lane 0
     - R0, pins south
   * - gap
     - 10
     -
     -
   * - lane 1 copy A row
     - 118.78
     - as lane 0
     - MX, pins north
   * - lane 1 walker channel
     - 170
     - as lane 0
     -
   * - lane 1 chain row
     - 219.77
     - on the north core edge, same order as lane 0
     - R0, pins south

- The distributor sits at the west end of the centre band and the merger at its east
  end. The AXI4-Lite block and the BIST controller sit in the middle of the centre,
  and the clock root is at the die centre.
- The stream input pins (67) are on the west edge and the stream output pins (75) on
  the east edge, both level with the centre band. The 123 clock, reset, AXI4-Lite
  and test pins are on the north edge over the gap of about 200 um east of lane 1's
  chain row, from where they reach the centre east of the window rows.
- Pins are placed by script from the port lists. Macros are found by instance path
  (for example ``u_lane0.u_chain1.u_macro``) and placed by script.

Clocking
--------

``core_clk`` enters on port ``clk`` with a period of 8.695 ns. ``axil_clk`` is
``core_clk`` divided by two inside the block, so the two share one root.

- The divider register ``div_q`` toggles every core cycle and drives the enable of a
  clock gate (``u_clock_divider.u_gate.u_cell``, an sg13g2_slgcp_1). The gate output
  is ``axil_clk``, declared as a generated clock on that pin with ``core_clk`` as its
  master. A rising edge of ``axil_clk`` ends each core cycle in which ``div_q`` is 1.
- ``axil_phase`` is driven by ``div_q`` and gives the divided clock's phase at the
  boundary. It is high in the core cycle that ends on a rising edge of ``axil_clk``.
- Only the joint reset clears ``div_q``, so ``axil_clk`` and ``axil_phase`` run on in
  phase through a reset of either domain alone.
- ``div_q`` is still 0 in the first core cycle after the joint reset ends, so
  ``axil_phase`` is first high in the second.
- The ``axil_clk`` domain contains only the AXI4-Lite slave and its configuration
  registers. Everything else is on ``core_clk``. Paths between the two are timed as
  synchronous paths with no exception.
- Every clock gate is an sg13g2_slgcp_1 inside the wrapper ``hmf_clock_gate``, with
  its test enable on ``test_mode``. In ``shift`` every gate is transparent, so every
  register runs on ``core_clk`` at 40 ns.

Each lane has two gates at the clock root with the same enable: the lane gate, with one
gate per unit below it, and the macro gate, on which the SRAM clock pins (CLK and
BIST_CLK) of the lane hang. MEN decides whether a macro does anything in a cycle. The
macros span the macro rows of their lane, so a tree to them is long. On a gate of
their own they do not hold back the unit gates, whose trees are local.

===========================  =========================================================
gate                         open while
===========================  =========================================================
lane (one per lane)          the lane is in FILL, LOAD, SEARCH or DRAIN, or BIST is
                             active
macro (one per lane)         as the lane gate
hash unit                    FILL or LOAD
walk unit                    SEARCH (walker, captures, rotators, extender, selector,
                             token writer, current-side prefetch)
run detector                 SEARCH
drain port                   DRAIN
BIST collar                  BIST is active
merger                       a lane has output ready, a terminator beat is pending or
                             the output stream is busy
BIST controller              BIST is active
register block               an AXI4-Lite request or response is pending (below
                             ``axil_clk``)
===========================  =========================================================

Gate enables come from registers. That makes 14 gates in the lanes, 3 in the shared
part and the divider's gate, 18 in all.

Clock tree
~~~~~~~~~~

The tree is built in these steps.

- The tree builder buffers each gate's output and the root, with clusters of at most 8
  sinks and buffers every 250 um. A cluster's buffer is an sg13g2_buf_4, the tree's
  segments take sg13g2_buf_4 and sg13g2_buf_8, and only the root an sg13g2_buf_16.
- Each macro gets a clock buffer beside its clock pins, so that its pin slew stays low.
- The tree builder's delay buffers that lead only to gates are taken out, since they
  switch while those gates are closed. Every group of sinks that one source reaches
  without a further gate (the root, and each gate that drives registers or macros) is
  then delayed to the latest group's mean arrival, within 50 ps, by sg13g2_buf_2
  delay buffers placed behind its gate. A clock pin whose slew is over 0.15 ns at the
  slow corner is buffered before the balance.
- Routing takes the far subtrees of the large groups (the walk units and the BIST
  collars) around the macro rows, which placement estimates do not show. On the routed
  layout, the second ECO round balances the groups behind the gates again on the
  extraction, buffers clock pins over the slew limit, and then lifts the early part of
  the tree towards the latest sink. Every topmost subtree with a sink more than 0.40 ns
  before the latest sink gets sg13g2_buf_2 delay buffers ahead of it, as many as bring
  its earliest sink to that floor without taking its latest past the latest sink of
  all. A subtree that cannot be lifted whole is left as it is and its branches are
  taken one by one, and the early register clock pins on its own net get their delay
  together. Subtrees and nets that lead to a gate are left to the groups' balance, so
  no delay buffer goes ahead of a gate, and the lifted subtrees behind a gate stop with
  it. Clock pins over the slew limit on the extraction are buffered again after that.
  The same round then repairs setup and hold in every mode on the lifted tree.
- Slow clock pins are buffered in groups. Taken in the database's order, each slow pin
  of a net joins the first group whose first pin lies within 100 um of it, and each
  group gets an sg13g2_buf_8 at its centre. Antenna diodes are no clock pins. On the
  routed layout a net routed far round a macro row reaches its far pins late and with
  a slow edge, and a buffer there adds its own delay on that edge. So in the ECO rounds
  a group of register or macro pins takes its buffer's input from another clock net
  with the same source, that is a net reached from the same gate output, or from the
  root, through tree repeaters alone. The net must have a clock pin within 100 um of
  the group's centre that is under the slew limit, and the earliest such net is taken.
  Where none exists, the buffer's input stays on the group's own net. A tree repeater
  left without loads is taken out with its net and the antenna diodes on it, and so on
  up the tree.
- The third ECO round reads its own extraction of the second round's routed layout. Its
  clock step leaves the groups as they are, buffers slow clock pins, and lifts only
  subtrees more than 0.45 ns before the latest sink; its loads step sizes up drivers
  over a load or slew limit and puts an sg13g2_buf_8 beside a logic cell that is
  already the strongest of its kind (every load of the net moves to the buffer, and
  clock nets are left alone). When setup is at 0 ns or better and hold at 80 ps or
  better in every mode at every corner and these steps change nothing, the layout
  passes through unchanged; otherwise it repairs setup with 20 ps of margin and hold
  with 80 ps, the margin of the rounds before, and routes the touched nets again. It
  times and repairs on sign-off's corner scaling (capacitance times 1.12 at the slow
  corner and 0.88 at the fast one, resistance unscaled), while its clock step lifts on
  the kit's scaling, which the clock tree record uses. With the kit's scaling and
  20 ps of hold margin, sign-off read fast-corner hold 64 ps below the round's own
  sessions on a window macro's BIST data inputs (development run at c4279c5,
  *Clock tree* records).
- Two more rounds check what the third round's route step did, since the detailed
  router also reroutes untouched neighbours. Each reads its own extraction (sign-off's
  scaling) of the round before, reads the constraints again once the parasitics are in,
  so that the port budgets count from the same register clock pin as sign-off's, and
  runs the loads step. A layout with setup at 5 ps or
  more and hold at 20 ps or more in every mode at every corner, and nothing to size or
  buffer, passes through unchanged; otherwise the round repairs with 30 ps of setup
  margin and 50 ps of hold margin and routes again, and the next round checks it in
  turn. The run from a clean checkout at ff5bc77, which had the third round alone,
  failed sign-off by 8 ps of setup, 2 ps of hold and one driver over its slew limit
  after that round's route step (*Clock tree* records).

In idle the only clock buffers that switch are those of the root tree to the gates and
to the ungated registers.

The tree is held to these targets on the final routed database, functional mode,
slow corner:

- every register and macro clock pin fed from ``clk``, the register block's included,
  within 0.5 ns of the others;
- no macro clocked more than 0.25 ns after the mean arrival at the registers that
  launch into it;
- no delay buffer ahead of a gate;
- the slew at every gate's clock pin within the 150 ps that the register clock pins
  get at the typical corner.

Power plan
----------

The requirements set two budgets, both measured from netlist activity.

- Idle (clock running, no block in flight). Standard-cell power at most 15% of the
  full-load standard-cell power, with every macro disabled.
- One lane busy. Total power, macros included, at most 60% of full load.

We meet them with the gates above and with the macro enables.

- In idle every lane and macro gate is closed, so the macros' clock pins do not toggle
  and every MEN is low. The merger, BIST controller and register block gates are closed
  too. What remains is the clock trunk to the seven gates at the root, the divider's
  gate and its output to the register block gate (at half rate), the ungated registers
  with their delay buffers, and leakage.
- A lane waiting for DRAIN is also gated off. Its data stays in copy B without a
  clock.

Power estimate
~~~~~~~~~~~~~~

All figures here are estimates for two-lane sustained operation, from the kit's
typical-corner Liberty energies and planned activity.

=============================  ================================================  ===========
part                           basis                                             power
=============================  ================================================  ===========
macros, one lane               about 105 pJ a cycle in LOAD and SEARCH           12 mW
macros, two lanes                                                                24 mW
registers and clock tree       about 6,000 registers at about 35 fJ a cycle,     18 mW
                               three quarters of them clocked
combinational cells            about 25,000 cells, 4 fJ a toggle, 15% activity   2 mW
leakage                                                                          below 1 mW
total                                                                            about 45 mW
=============================  ================================================  ===========

The macro figure takes the kit's access energies (window read 50 pJ and write 63 pJ,
chain read 36 pJ and write 42 pJ, head read 20 pJ and write 23 pJ, per macro). In
LOAD a lane reads and writes the head every cycle, writes a link into 1.25 chain
macros on average, and writes a window word into each copy every 8 cycles, about
110 pJ a cycle. In SEARCH we assume a 3-macro chain read every third cycle, a 2-bank
copy A read every other cycle and a copy B read every eighth cycle, about 100 pJ a
cycle.

We carry 50 mW for the power grid, about 10% above the estimate.

Idle budget
   Full-load cell power is about 20 mW, so idle may draw about 3 mW of cell power.
   Leakage and the clock trunk to the gates take about 1 mW, which leaves room for
   about 500 ungated registers at 35 fJ a cycle. The ungated logic (reset
   synchronisers, divider, distributor, lane sequencers, in-block flags, status
   registers and counters) is planned at about 300 registers, so idle should come to
   about 11%.

One-lane budget
   With a lane drawing L and the shared part, clock trunk and leakage drawing C, the
   budget is L + C <= 0.6 (2L + C), which holds when C <= 0.5 L. From the estimate a
   lane draws about 20 mW (12 mW macros and 8 mW cells) and C is about 5 mW, so one
   lane busy comes to about 55% of full load.

The project's power script measures both ratios on the final netlist with extracted
parasitics, from the activity of the workload, one_lane and idle runs.

Power grid
~~~~~~~~~~

- Vertical straps on TopMetal1, horizontal straps on Metal5 crossing the macros'
  Metal4 supply pins, and Metal1 followpins. Nothing on TopMetal2, which belongs to
  the chip.
- The ring has its north and south sides on Metal5 and its east and west sides on
  TopMetal1. Two rails cannot both run east-west on TopMetal1 across each other's
  straps.
- The supply pins are on TopMetal1 over the ring at the six tap sites per rail, three
  on the north edge and three on the south edge. The sign-off configuration names
  them as the sources.

Sizes and margins
-----------------

Die and core
~~~~~~~~~~~~

Macro areas from the kit's LEF:

==============  ==================  ==========  =====  ===============
macro           size (um)           area (mm2)  count  total (mm2)
==============  ==================  ==========  =====  ===============
head            402.61 x 219.77     0.0885      2      0.177
chain           685.49 x 219.77     0.1507      6      0.904
window          784.48 x 118.78     0.0932      8      0.745
all                                                    1.826
==============  ==================  ==========  =====  ===============

The cells are planned at about 0.72 mm2 after repair (an estimate). That covers
about 29,300 planned cells and about 4,000 hold cells on macro inputs (about
0.06 mm2, see Timing).

- At 53% utilisation the core needs (1.826 + 0.72) / 0.53 = 4.80 mm2.
- The ring needs two Metal5 sides of at least 15 um (see IR drop) with about 2 um
  spacing, so we keep 40 um between core and die on the north and south edges. The
  TopMetal1 sides on the east and west edges fit in 30 um.
- With die width W = 1.6 H, (W - 60)(H - 80) = 4.80 mm2 gives H = 1,792 um.

We take a die of 2,865 x 1,790 um and a core of 2,805 x 1,710 um (4.797 mm2). The
utilisation is 2.546 / 4.797 = 53.1%. The outline is confirmed after the first
placement, since the cell area is an estimate.

The first routed layout has 63,294 standard cells of 1.034 mm2 (fill cells aside),
against the 0.72 mm2 planned. At 53% the core then needs (1.826 + 1.034) / 0.53 =
5.40 mm2, and with the margins above the die at 1.6:1 is about 3,033 x 1,896 um. The
flow sizes the die from the synthesis area with an allowance for scan, tie cells, the
tree and repair, and gave a die of 3,038.40 x 1,897.56 um with a core of 2,970.40 x
1,829.56 um (5.434 mm2, 34 um between core and die). That layout is at 52.6%, so the
outline of 3,038.40 x 1,897.56 um is the one that we propose for the limits. The second
full pass, with the window-row channel, has 62,548 standard cells of 1.024 mm2 after its ECO
round, at 52.45% of the same core.

Bands
~~~~~

The bands in the floorplan table add up to 2 x (219.77 + 170 + 118.78 + 10 +
118.78) + 430 = 1,704.7 um against a core height of 1,710 um, which leaves 5.3 um.

- The chain row is 402.61 + 3 x 685.49 = 2,459 um of macros, 2,489 um with 10 um
  between macros, so 316 um of the 2,805 um core width stay free at the east end.
- A window row is 2 x 784.48 + 200 = 1,769 um wide. The window macros block Metal1 to
  Metal4, and Metal5 runs east-west, so every net between a lane's walker channel and
  the centre band crosses the window rows in the channel between the two macros of a
  row or around the rows' ends. In the first full pass the macros stood 20 um apart (the
  two keep-outs), and the 917 nets that crossed a window row were routed 2.4 times their
  bounding box. Every macro has a 10 um keep-out, and the channel is measured between
  the macros' edges. The 200 um channel holds about 500 vertical tracks on Metal2 and Metal4
  at the global-route adjustments, against about 460 crossing nets in a lane. Cells may
  be placed in it.
- A lane's cells take about 0.28 mm2. A walker channel has about 0.48 mm2 of area and
  the centre 1.21 mm2, so the planned placement density in the channels stays below
  about 40%, which leaves room for the 128-bit capture buses (an estimate).

Timing
~~~~~~

The slow corner is 1.08 V and 125 C, with 260 ps setup uncertainty and 5% derate on
the macros. A ``core_clk`` cycle leaves 8.695 - 0.26 = 8.435 ns.

==============================  =========  =========  =======================================
path                            macro      with 5%    left for wire, setup and skew
                                clock to   derate
                                output
==============================  =========  =========  =======================================
chain DOUT to its capture       6.56 ns    6.89 ns    1.55 ns
window DOUT to its capture      5.15 ns    5.41 ns    3.03 ns
==============================  =========  =========  =======================================

- The chain capture registers must sit within about 0.3 mm of the macro's output
  pins, and the clock arrival at the macro and at its capture registers must be
  balanced. The macro's clock to output rises by 0.14 ns at its 64 fF load limit, so
  the DOUT wires stay short.
- The window's 3 ns leave room for the 2:1 select in front of the capture.
- The link select cycle (cycle 2 of the chain walk) has about 4 ns of logic and then
  drives the chain address across the 2 mm chain row. After 0.45 ns clock to output
  that leaves about 4 ns for the wire and the macro's address setup (0.3 to 0.85 ns
  at the slow corner, depending on slew).
- The macros' address and data hold at the slow corner is up to 0.85 ns against a
  register's 0.45 ns clock to output. Most of the roughly 4,000 macro inputs need a
  delay cell unless they are constant, and the window's bit masks are tied high
  except where copy B takes token writes.
- Port budgets. The stream input arrives 3.5 ns into the cycle, which leaves
  4.94 ns to the first register at the west edge. The stream output leaves
  8.435 - 3.9 = 4.54 ns from the output register to the east pins. AXI4-Lite has
  9.6 ns outside each way in a 17.39 ns cycle, which leaves 7.53 ns inside.

IR drop
~~~~~~~

The limit is 2% per rail at 1.25 times the two-lane sustained power. The drop is
linear in the current, so the check at 1.0 times must show 1.6%, which is 19.2 mV of
the 1.2 V supply.

- At the 50 mW carried for the grid a rail draws 41.7 mA, or 6.9 mA per tap at 1.0
  times (8.7 mA at 1.25 times).
- The taps' current spreads along the Metal5 ring sides, about 460 um from a tap to
  the point midway between two taps. Half of a tap's current flows each way and the
  straps draw it off evenly, so the drop along a side is I x Rs x L / (4 w) with
  Metal5 at Rs = 0.103 ohm per square. That is 6.9 mA x 0.103 x 460 / (4 w) = 82 mV um / w.
- A 5 um side would drop 16 mV (20 mV at 1.25 times), most of the budget. The 6 mV
  share below needs w >= 13.6 um, so the Metal5 sides are 15 um or wider and drop
  5.5 mV.

We share the 19.2 mV as follows, all at 1.0 times and all estimates.

=========================================  ========
part                                       drop
=========================================  ========
Metal5 ring sides, 15 um or wider          6 mV
TopMetal1 straps and ring sides            2 mV
Metal5 straps, via stacks, Metal1 rails    11 mV
total                                      19 mV
=========================================  ========

The grid script sets the strap widths and pitches against this budget. The IR check
runs at the floorplan stage in CI and in sign-off on the final layout.

Throughput
~~~~~~~~~~

Each lane spends 4096 cycles in LOAD, S cycles in SEARCH and D cycles in DRAIN on a
full block. With both lanes busy the block takes two blocks in every period of
4096 + S + D cycles, so the input rate is 2 x 4096 / (4096 + S + D) bytes a cycle.
The target of 0.25 needs 4096 + S + D <= 32,768, so S + D must stay below 28,672
cycles, with a few cycles of hand-over between phases on top.

- D is about four cycles a sequence plus one cycle per 8 literal bytes. It reaches
  about 1,700 cycles for a 2:1 block of short matches.
- We budget S at 24,000 cycles and aim at 20,000. These are estimates. A 2:1 block
  has about 1,300 to 1,900 searched positions, and with 512 head entries an average
  position has about four older positions with the same hash.
- At the budget S + D is about 25,700 cycles, 10% below the limit. The reserve is to
  overlap the next LOAD with DRAIN, since LOAD writes copy B one word in eight cycles
  behind the drain's reads. It is not part of this design.

Workload
--------

The throughput target holds on a sustained 2:1-compressible workload at chain depth
16. The workload's generator and its parameters are in ``model/hmf_workload.py``.
It builds each 4 KB block from seeded text records of plant status lines (unit,
state, random numeric fields, and an occasional padding run), so a block is fixed by
its index. A 2:1-compressible workload here means that every block compresses by 1.9
to 2.1, measured as input size over the model's own output size.

The model measures S and D per block on this workload. It counts cycles with the
rules of the chain walk pipeline (first verdict five cycles after the chain read, a
hop every two cycles, at most three candidates in flight, ``CMP_BYTES`` a cycle in
the extender) and drains at four cycles a sequence plus one cycle per 8 literal
bytes. If S and D exceed the budget, the walker is changed in the model before its
RTL.

The run record ``runs/model_cycles.rst`` gives the measured figures, made by
``python3 model/cycles.py`` and ``python3 model/hmf_workload.py --blocks 8``. Over the
eight workload blocks at ``CMP_BYTES`` = 8 the model gives the following (estimates,
since they come from the model's trace and not from the RTL).

===================================  =======  ===================
figure                               mean     worst block
===================================  =======  ===================
S (cycles)                           22,204   22,724
D (cycles)                           1,436    1,460
2 x 4096 / (4096 + S + D)            0.295    0.290
===================================  =======  ===================

- S is inside the 24,000 budget but above the 20,000 aim. The worst S + D is 24,184
  cycles, 4,488 below the 28,672 limit.
- The eight blocks compress 32,768 bytes to 16,471 (ratio 1.989), each between 1.957
  and 2.011.
- With ``CMP_BYTES`` = 4 the model's worst block falls to 0.273 bytes a cycle. The
  delivered design uses 4, and the testbench's workload run on its RTL takes 330 input
  bytes per 1000 cycles at depth 16 (the bench check of the sign-off run,
  ``runs/signoff.csv``).
- Incompressible blocks are slower (about 40,800 SEARCH cycles, 0.18 bytes a cycle).
  The throughput target applies to the 2:1 workload only.

The figure printed by the testbench's workload run replaces these once the RTL runs.

The testbench's workload run feeds an even number of blocks, eight, at depth 16 with
the source always valid and the sink always ready. It prints three figures.

- ``FIGURE sustained_start_ns``, the time of the first accepted beat of block 2
  (counting from 0).
- ``FIGURE sustained_end_ns``, the time of the first accepted beat of the
  second-to-last block.
- ``FIGURE in_bytes_per_kcycle``, the input bytes accepted in that window times 1000
  divided by the window's core cycles, rounded down. The target is 250 or more.

The first two blocks are left out because the lanes reach their steady overlap only
with the third block. With an even
number of blocks both ends of the window are starts of lane 0 blocks, so the window
covers whole two-lane periods. With an odd number it would not. For nine blocks at a
period of T = 37,000 cycles the window runs from block 2 at T to block 7 at
3T + 4096 and holds five blocks, which prints 262 while the true rate 8192 / T is 221.

The power and IR checks use the same window, so they see two-lane sustained power.

Registers
---------

The register map, with fields, access and reset values, is in *Hailsham-MF
interface*, section Register map.

- The configuration register CTRL lives in the ``axil_clk`` domain and is reset by
  ``s_axil_aresetn``.
- STATUS, MBIST_MAP, BLOCKS_IN and BLOCKS_OUT are held in the core domain and cleared
  by the core reset. The AXI4-Lite block reads them directly, since both clocks share
  one root.
- A lane samples DEPTH when it enters SEARCH. A write while blocks are in flight
  therefore applies from the next block to enter SEARCH.

Framing
-------

A block is the beats up to and including ``tlast``, at most 512. The distributor and
the merger follow these rules.

- ``tlast`` on beat 512 is the normal case.
- ``tlast`` before beat 512 ends a short block, which is compressed at its own length
  N = 8 x beats. It sets the sticky framing error bit STATUS.FRAME_ERR.
- Without ``tlast`` on beat 512 the block ends there and is compressed. The following
  beats are accepted and dropped up to and including the next ``tlast``, and
  FRAME_ERR is set.

Two flags record whether each stream is inside a block. Only the joint reset clears
them, so they survive a core-only reset.

Input in-block flag
   Set when a beat without ``tlast`` is accepted and cleared when a beat with
   ``tlast`` is accepted, whether the beat is kept or dropped. After a core-only
   reset with the flag set, the distributor first accepts and drops beats up to and
   including the next ``tlast``, and sets FRAME_ERR. With the flag clear the next
   beat starts a block. The beats after a missing ``tlast`` use the same mechanism.

Output in-block flag
   Set when an output beat without ``tlast`` is transferred and cleared when a beat
   with ``tlast`` is transferred. A core reset in the middle of an output block ends
   that block without ``tlast``. After a core-only reset with the flag set, the
   merger first sends one terminator beat with ``tkeep`` = 0, ``tlast`` = 1 and
   ``tdata`` = 0. The formatter discards every beat up to and including a beat with
   ``tkeep`` = 0, which no normal block ends with.

Blocks accepted before a core reset whose output had not fully left are lost, apart
from the fragment that the terminator ends. After the reset the next block goes to
lane 0.

Resets
------

``rst_n`` resets the core domain and ``s_axil_aresetn`` the AXI4-Lite domain, both
active low.

- Each reset port is sampled on ``core_clk`` by a two-stage register chain
  (``hmf_reset_sync``, instances ``u_core_reset_sync`` and ``u_axil_reset_sync``)
  whose registers have no asynchronous clear. The chain's output drives the
  asynchronous clears of its domain.
- Assertion and release both pass through the chain. A domain therefore enters reset
  just after the second rising edge of ``core_clk`` at which its port is low, and
  leaves it just after the second edge at which the port is high. Every clear and
  every release is then timed as recovery and removal against ``core_clk`` or
  ``axil_clk``.
- The joint reset is a registered OR of the two synchronised resets, one edge later.
  It is low only while both domains are in reset and clears only ``div_q`` and the
  two in-block flags.
- With ``test_mode`` = 1 each chain is bypassed by its port, so that scan shifting
  through the chain cannot reset anything.

What each reset does:

Core reset alone
   The lanes, the distributor, the merger, the BIST controller and collars, and the
   status registers and counters return to reset. The AXI4-Lite registers keep their
   values, and ``axil_clk`` and ``axil_phase`` keep running in phase. While the reset
   lasts, reads of the status registers return their reset values. The in-block
   flags keep their values.
   After the release each lane runs its head fill.

AXI4-Lite reset alone
   The registers return to their reset values (DEPTH 16) and the AXI4-Lite
   handshakes drop. Lanes in flight keep the depth they sampled, and the core's
   traffic goes on undisturbed.

Both together (joint)
   Everything above, and ``div_q`` and both in-block flags are cleared. ``axil_clk``
   stops until the joint reset ends. The source must then start with a new block,
   and no terminator beat is sent.

While a domain is in reset its ports accept nothing. What each port shows is in
*Hailsham-MF interface*, section Resets during transfers.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least 4 core cycles (34.8 ns) with ``clk``
running. At power-on both are held low together for at least 4 core cycles, which
is a joint reset.

This length suffices for the following reasons.

- A 4-cycle pulse spans four rising edges. Even when the edges at both ends fall in
  the first stage's setup or hold window, at least three edges sample it low, so the
  domain stays in reset for at least three core cycles.
- Every register of a domain has its asynchronous clear on the chain's output, so one
  cycle in reset clears it, and ready and valid outputs go low in that cycle.
- Three core cycles include at least one full ``axil_clk`` cycle, so the AXI4-Lite
  domain also sees its reset across a rising edge of its own clock.
- Clock gates close within half a cycle of their enable registers being cleared, and
  the macros' enables are low from the first cycle in reset, so no macro access
  straddles the reset.
- For the joint reset both synchronised resets overlap for at least two cycles when
  the ports are low together for four, so the joint register samples them low.
- ``axil_clk`` keeps running through a single reset, so no handshake waits on a
  stopped clock.

Memory BIST
-----------

``mbist_mode`` is a static test input. With it high, both stream ports are held
(``s_axis_tready`` = 0 and ``m_axis_tvalid`` = 0), and the BIST controller starts
in the first cycle after the core reset ends. It runs March C- on all 16 macros in
parallel through their BIST ports.

- The elements are {up w0} {up r0, w1} {up r1, w0} {down r0, w1} {down r1, w0}
  {up r0} over addresses 0 to 511, with all-0 and all-1 data backgrounds.
- The 256-word window macros skip the steps with address bit 8 set, since their
  collar keeps MEN low for them.
- The two-port macros run the march through port A and then again through port B.
  The single-port window macros run it once, during the port A pass.
- Each lane has a collar (``hmf_bist_collar``) and the shared part has the controller
  (``hmf_bist_ctrl``). The controller sends one command a cycle at most on a bus
  registered at both ends. The collar drives the macro's BIST pins with BIST_EN
  high, registers the read data one cycle later, and compares it with the expected
  bit, so the controller needs no knowledge of the latency.
- A mismatch sets the macro's sticky fail bit. The failing-macro map has bit
  8 x lane + i, with i = 0 for the head, 1 to 3 for chain 0 to 2, 4 and 5 for copy A
  even and odd, and 6 and 7 for copy B even and odd.
- At the end ``mbist_done`` goes high, ``mbist_fail`` is the OR of the map and
  MBIST_MAP holds the map, all held until the next core reset.

A march is 10 operations an address, so the two passes over 512 addresses take
about 10,240 commands, about 89 us at one command a cycle. After a BIST run the
memories hold no valid data, so ``rst_n`` must be pulsed with ``mbist_mode`` low
before functional use. The head fill runs after that reset.

As built, release 1.1
---------------------

This section describes release 1.1 as built by its run from a clean checkout at commit 2a6ec86 (``make signoff``
with an empty build folder: the flow and five ECO rounds), which ended SIGNOFF PASS with every own check passing
(*Clock tree structure* records, section Release run of 1.1). That run rebuilt byte for byte the final layout of
the development chain on which these figures were first read, and its sign-off figures equal those that chain
recorded. The RTL adds the macro gates of *Clocking* to release 1.0, and the floorplan and grid are
unchanged. The core holds 62,467 standard cells (0.983 mm2), 51.70% of the core with the macros.

Clock tree
~~~~~~~~~~

The tree has the 18 gates of *Clocking* and is built as *Clock tree* describes. Its clock tree record at the slow
corner, functional mode:

=====================  ==================================================  ===========================================
figure                 release 1.0                                         release 1.1
=====================  ==================================================  ===========================================
clock gates            16                                                  18
tree buffers           1,498, all sg13g2_buf_16                            1,474: sg13g2_buf_4 943, sg13g2_buf_8 186,
                                                                           sg13g2_buf_16 345
delay buffers          204: 194 of the tree builder (sg13g2_buf_16), 4     279: 135 behind the gates (flow), 140 from the
                       of the flow and 6 of the ECO for BIST; 85 ahead     lift (ECO), 4 of the tree builder; none
                       of a gate                                           ahead of a gate
other clock buffers    (not counted apart)                                 50 beside slow pins and macros (sg13g2_buf_8)
dummy clock loads      469                                                 none
hold cells             1,630                                               1,476
tie cells              7,491                                               7,492
spread, every pin      1.31 ns over the core registers                     0.428 ns (3.593 to 4.021 ns after ``clk``)
latest macro           0.72 ns after its launch registers                  0.136 ns
gate clock pin slew    0.35 ns at the lane gates (243 ps typical)          49 ps (32 ps typical)
=====================  ==================================================  ===========================================

At the typical corner the spread is 0.287 ns. Every register clock pin's slew is within 136 ps at the slow corner
and within 95 ps at the typical corner, where sign-off allows 150 ps.

Power
~~~~~

From the bench's activity on the final netlist with extracted parasitics, typical corner, by the project's power
script:

=====================  ===============  ==========  =========
run                    standard cells   macros      total
=====================  ===============  ==========  =========
two lanes, sustained   34.95 mW         23.90 mW    58.85 mW
one lane               19.20 mW         11.94 mW    31.14 mW
idle                   3.15 mW          0.01 mW     3.17 mW
=====================  ===============  ==========  =========

Idle draws 9.0% of the full-load standard-cell power and one lane 52.9% of the full-load total, against 15% and
60%. Sign-off's figure for the sustained run is 58.05 mW against 72.5 mW in release 1.0, by group:

=============  ===========  ===========
group          release 1.0  release 1.1
=============  ===========  ===========
clock          27.1 mW      12.99 mW
sequential     17.7 mW      17.52 mW
combinational  4.5 mW       4.44 mW
macro          23.1 mW      23.11 mW
total          72.5 mW      58.05 mW
=============  ===========  ===========

The clock group halved because the tree no longer uses the largest buffer for every segment, carries no dummy
loads and has no delay buffer ahead of a gate. The static drop at the sustained power is 0.40% (4.84 mV), and at
1.25 times it 0.52% on each rail against 2%. The margin to 60 mW is small. The upper levels of each gate's tree
still use sg13g2_buf_16, and no register beyond the unit gates is gated.

As built, release 1.0
---------------------

This section describes release 1.0, built before the macro gates and the clock tree of *Clocking*. The figures
in this section come from the final layout of the third pass: the flow at commit 1b7cdd5 and four ECO
rounds, with the whole ``make signoff`` run (SIGNOFF PASS) at commit 0247a40 (*Closure*, in the run records). The
release run of release 1.0 at commit 483b462, from a clean checkout, rebuilt that layout byte for byte and gave the
same figures (*Closure*, section Release run).

Floorplan
~~~~~~~~~

The die is 3,038.40 x 1,897.56 um (5.766 mm2) and the core 2,970.24 x 1,829.52 um (5.434 mm2), with 34 um between
core and die for the ring. The macros stand as in the floorplan table, with a 200 um channel between the two
window macros of each row. The core holds 16 macros (1.826 mm2) and 63,282 standard cells (1.035 mm2), 52.65% of
the core.

Clock tree
~~~~~~~~~~

The tree is built by the flow with clusters of at most 8 sinks and buffers every 250 um, below the 16 clock gates.
After the tree the flow removes the tree builder's delay buffers in front of the divider's gate (so the register
block is not 2.5 ns late), delays the BIST controller's gate to the mean arrival of the other scan flops, puts a
clock buffer beside each macro's clock pins and removes delay buffers that serve only macros while a macro stays
no earlier than its launch registers. The ECO's first round put a buffer in front of 26 groups of clock pins
whose slew exceeded 0.15 ns at the slow corner, and its second round one more in front of the two lane gates; the
last two rounds buffered none.

At the slow corner the registers' clock arrives 3.02 to 4.33 ns after ``clk`` (mean 3.66 ns, 1.31 ns of spread),
the macros' 3.51 to 4.32 ns, and the register block's divided clock 3.14 to 3.19 ns. The register clock pins' slew
is at most 102 ps at the typical corner.

Power grid and drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is as planned above. At 1.25 times the sustained two-lane power (91.6 mW) with the six taps of each rail
as the only sources, the worst drop is 7.82 mV on VDD (0.65%) and 8.24 mV on VSS (0.69%) against 24 mV (2%), both
in the lane 1 walker channel. The Metal5 ring sides take about 4.2 mV of it and the TopMetal1 straps about 3.1 mV,
over the 2.5 mV share that the budget gave the straps, while the total stays within a third of the limit
(*Power and IR drop* run record).

Power
~~~~~

From the bench's activity on the final netlist with extracted parasitics, typical corner, with each macro's
power counted per clock edge as the project's power script does:

=====================  ===============  ==========  =========
run                    standard cells   macros      total
=====================  ===============  ==========  =========
two lanes, sustained   49.42 mW         23.89 mW    73.32 mW
one lane               27.17 mW         11.94 mW    39.10 mW
idle                   4.58 mW          0.01 mW     4.60 mW
=====================  ===============  ==========  =========

Sign-off's own figure for the sustained run is 72.5 mW, with 23.1 mW in the macros. Idle draws 9.3% of the
full-load standard-cell power and one lane 53.3% of the full-load total, against 15% and 60%. The estimate of
45 mW above missed most of the clock tree, which draws 27.2 mW in sign-off's figures.

Test plan
---------

The self-checking testbench drives the top level as *Hailsham-MF interface*
specifies it.
Every run compares each output block byte for byte with the model and decodes it
against its input block.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - covers
   * - workload
     - eight blocks of the sustained workload at depth 16, source always valid, sink
       always ready. Prints the three throughput figures and gives the activity for
       the power and IR checks.
   * - one_lane
     - workload blocks offered one at a time, each after the previous block's output
       has left, so that at most one lane is busy. Gives the one-lane power activity.
   * - idle
     - reset, head fill and then no traffic with the clock running. Checks that the
       ports stay quiet and the registers hold their reset values, and gives the idle
       power activity. Macro enables are not visible at the ports, so the power check
       of the final netlist is what shows them low.
   * - mbist
     - ``mbist_mode`` high through a core reset, a second core reset 3,000 cycles
       into the march, then ``mbist_done`` no earlier than 10,240 cycles after it,
       ``mbist_fail`` = 0 and MBIST_MAP = 0, the stream ports held, and a normal
       block after a core reset. The memory models never fail, so this run sees only
       the pass path.
       The fail path has a top-level bench of its own (``tb/bist_fault_tb.sv``, run
       by ``scripts/bist_fault_sim.py``), which forces one read-data bit of one macro
       stuck. The three faults are A_DOUT bit 5 stuck at 1 and B_DOUT bit 30
       stuck at 0 of the two-port chain macro ``u_lane1.u_chain2``, and A_DOUT bit 40
       stuck at 1 of the single-port window macro ``u_lane0.u_win_b_odd``, with a
       fourth case without a fault. Each case is run on the RTL and on the final
       netlist, and each run checks ``mbist_done``, ``mbist_fail`` and the faulty
       macro's MBIST_MAP bit (bit 11 and bit 7), or a map of 0 without a fault.
   * - registers
     - reset values, read-only and write-1-to-clear behaviour, ``wstrb``, unmapped
       addresses, a read and a write of one register in the same cycle, back-to-back
       transfers, the block counters, and DEPTH changed between blocks.
   * - resets
     - each reset alone in LOAD, in the middle of an output block and between
       blocks, the AXI4-Lite reset with stream traffic and a transfer open, 18
       resets of 4 cycles (six of each kind) at random times under random stream
       and register traffic, and the core and AXI4-Lite resets of 4 and 5 cycles
       at each core cycle of a register transfer. A one-beat block before each
       core reset sets FRAME_ERR and the counters, so that a read of STATUS or
       BLOCKS_IN is checked against the side of the reset on which it was taken.
   * - reset_edges
     - a read and a write in the first cycle after an AXI4-Lite reset, at both
       ``axil_clk`` phases, and a read held valid through the reset. The core
       registers and a one-beat block offered in the first cycle after a core
       reset and after a joint reset, the head fill seen in STATUS, the first
       block after a core reset in lane 0, the joint reset in LOAD and in the
       middle of an output block, an AXI4-Lite reset with one lane searching at
       DEPTH 2 and the next block loading, and the joint reset of 4 and 5 cycles
       at each core cycle of a CTRL write and of a BLOCKS_IN and a STATUS read.
   * - framing
     - short blocks down to one beat, ``tlast`` on beat 512, a missing ``tlast``
       with dropped beats, FRAME_ERR, and the formatter's view of the terminator
       beat.
   * - edge
     - blocks of all 0x00, all 0xFF, period 2 and period 4 from byte 0, a tiled
       64-byte record, text that repeats its first word after a trailing space,
       random data, one-beat and two-beat blocks, the longest matches, depth 0 and 31, and
       more than 16 blocks so that the block tag wraps, blocks of letter runs
       with near-miss period-2 patterns and nine-byte runs at depths 16 and 0, and
       blocks in which a run of period 1, 2 or 4 starts inside the match before it,
       so that the position after the match takes the run, at every offset
       modulo 8.
       Uniform and period-2 blocks exercise the head bypass assertion.
   * - backpressure
     - random gaps in ``s_axis_tvalid`` and ``m_axis_tready``. Checks that the
       output holds its data while not ready and that every block still decodes.

The testbench's monitor applies these checks in every run, from the power-on joint
reset onward. The named ones are assertions, and their failure message names the
rule.

- No port transfers while its domain is in reset, with the domain's reset timed as
  *Hailsham-MF interface*, section Clocks and resets, describes it.
- A read of STATUS, MBIST_MAP, BLOCKS_IN or BLOCKS_OUT taken while the core domain
  is in reset returns 0.
- ``axil_phase`` toggles every core cycle (``axil_phase_toggles``), and it is low
  during the joint reset and in the first core cycle after it
  (``axil_phase_joint_reset``).
- Every low pulse of ``s_axil_aresetn`` and of ``rst_n`` is sampled low at 4 core
  edges or more (``axil_reset_min_pulse``, ``core_reset_min_pulse``).
- After a core reset, the first beat of a block is taken in the 513th core cycle or
  later, and by the 520th if it was offered during the fill
  (``head_fill_first_beat``).
- In the workload, one_lane, registers, reset_edges, framing and edge runs, whose
  stream timing does not depend on the seed, each block's cycles equal those in the
  cycle records next to the vectors (``block_cycles_recorded``).
  ``scripts/record_cycles.py`` writes the records from the testbench. A change to
  them needs a reason, as an RTL change does.

Reset requirements
~~~~~~~~~~~~~~~~~~

The requirements of section Resets and of *Hailsham-MF interface*, sections Clocks
and resets, Resets during transfers and First access after a reset, map to the runs
as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - requirement
     - run
     - check
   * - domain enters and leaves reset on the second core edge, outputs quiet in
       reset
     - every run
     - monitor. Entry is seen to the cycle in the core register reads across a
       core reset, release within the first-beat window after a core reset and to
       the cycle in ``axil_phase`` after the joint reset.
   * - core reset alone in LOAD, during output and between blocks
     - resets, framing
     - dropped beats, the terminator beat, no good block lost
   * - core reset alone keeps CTRL and lets register transfers complete
     - resets
     - CTRL write and read across a core reset at each core cycle of the transfer
   * - core registers read their reset values while the core domain is in reset
     - every run, resets, reset_edges
     - monitor, and exact STATUS and BLOCKS_IN values by the cycle of the address
       handshake
   * - each lane runs its head fill after the core reset, and the next block goes
       to lane 0
     - reset_edges, every run
     - both busy bits 100 cycles before the fill ends, LANE0_BUSY alone while the
       first block loads, ``head_fill_first_beat``
   * - core reset returns the BIST controller and collars to reset
     - mbist
     - a reset in the middle of the march starts it again
   * - AXI4-Lite reset alone returns CTRL to 0x00000010 and cuts open transfers
     - resets, reset_edges
     - CTRL after each reset, cut transfers reported, BLOCKS_IN exact when a read
       completes
   * - AXI4-Lite reset alone leaves the streams and the lanes' sampled depth alone
     - resets, reset_edges
     - stream traffic through the reset, a block searched at DEPTH 2 across the
       reset, the next block at 16
   * - joint reset clears ``div_q`` and both in-block flags, stops ``axil_clk``, no
       dropped beats and no terminator
     - reset_edges, resets, every run
     - joint reset in LOAD and during output, ``axil_phase_joint_reset``
   * - ``test_mode`` bypasses the synchronisers
     - idle
     - each reset with ``test_mode`` high
   * - each reset at its 4-cycle minimum, alone and together, from a random state
     - resets, reset_edges
     - 18 resets of 4 cycles at random times, and the reset at each transfer cycle
   * - each reset at each core cycle of a transfer between the two clocks, for 4
       and 5 cycles
     - resets (core, AXI4-Lite), reset_edges (joint)
     - 12 offsets from an ``axil_clk`` edge, so both phases
   * - access in the first cycle after each reset, every row of the interface's
       table
     - reset_edges, resets, framing, mbist
     - reads and writes driven on the port in that cycle, a read held valid
       through the reset and taken once, a beat offered in that cycle
   * - every low pulse of ``s_axil_aresetn`` lasts 4 core cycles, which the
       multicycle path on it rests on
     - every run
     - ``axil_reset_min_pulse``

The cycle rules added to this specification map to these checks.

- The first beat after a core reset (section Lane phases, FILL) to
  ``head_fill_first_beat``, in every run with a core reset.
- The cycle records (section Lane phases) to ``block_cycles_recorded``, in the six
  runs named above.
- ``axil_phase`` after the joint reset (section Clocking) to
  ``axil_phase_joint_reset``, in every run.

These reset requirements are not covered by any run.

- A pulse whose ends fall in the setup or hold window of the first synchroniser
  stage, so that the domain sees it for three edges. A simulation without delays
  cannot show it, and the port never gets a pulse shorter than 4 cycles.
- The exact release of the AXI4-Lite domain. The slave has no fixed latency, so a
  release one cycle late would pass. Only an access before the release is caught.
- Clock gates closing and macro enables low from the first cycle in reset. They are
  not visible at the ports.
- A FRAME_ERR clear while the core domain is in reset, whose lack of effect cannot
  be seen because the reset clears FRAME_ERR.
- The BIST starting in exactly the first cycle after the core reset. The mbist run
  checks only that ``mbist_done`` comes no earlier than 10,240 cycles after it.

RTL freeze
----------

The RTL is frozen at commit a8481ea, the RTL that the first full pass took to a routed
layout. None of the findings of that pass called for an RTL change so far: they lie in
the flow, the constraints and the sign-off configuration. The setup misses that remain
after the ECO round (about 2 ns on the walker and macro-enable paths) may still call for
a register on those paths once the flow repairs against the routed wires' load. From here on an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

After release 1.0 one RTL change was made for the clock tree: the macro gate of each
lane (*Clocking*). Its reason is the record of the release 1.0 tree (*Clock tree
structure* run record, section Release 1.0), in which the unit gates waited for the
lane gate's tree across the macro rows and 14 of the 19 buffers below the lane gate to
a macro were delay buffers. It changes no cycle.
