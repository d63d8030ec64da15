Hailsham-MF interface
=====================

Hailsham-MF takes uncompressed blocks on a 64-bit AXI4-Stream on its west edge and
sends one LZ4 block per input block on a 64-bit AXI4-Stream on its east edge. An
AXI4-Lite slave, the clock, the resets and the test pins are on the north edge. This
note gives what can be seen at those ports and in the registers. The content of each
output block is fixed by *Hailsham-MF specification*, sections Search algorithm and
Output format, and the model produces the same bytes.

Ports
-----

There are no other ports. The AXI4-Lite slave has no ``awprot`` or ``arprot``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 7 14 47

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - (is ``core_clk``)
     - core clock, 8.695 ns, 40 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - sampled on ``core_clk``
     - core reset, active low
   * - ``s_axil_aresetn``
     - in
     - 1
     - north
     - sampled on ``core_clk``
     - AXI4-Lite reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - west
     - ``core_clk``
     - byte k of a beat in bits [8k+7:8k], byte 0 first in the block
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - ``core_clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - ``core_clk``
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - ``core_clk``
     - last beat of a block
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - ``core_clk``
     - output byte 8w+k of a block in bits [8k+7:8k] of word w
   * - ``m_axis_tkeep``
     - out
     - 8
     - east
     - ``core_clk``
     - valid bytes of the word, see Output stream
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - ``core_clk``
     - word valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - ``core_clk``
     - word taken when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - ``core_clk``
     - last word of a block, or the terminator beat
   * - ``s_axil_awaddr``
     - in
     - 8
     - north
     - ``axil_clk``
     - write byte address, bits [1:0] ignored
   * - ``s_axil_awvalid``
     - in
     - 1
     - north
     - ``axil_clk``
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - north
     - ``axil_clk``
     - write address accepted
   * - ``s_axil_wdata``
     - in
     - 32
     - north
     - ``axil_clk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - north
     - ``axil_clk``
     - byte enables, honoured per byte
   * - ``s_axil_wvalid``
     - in
     - 1
     - north
     - ``axil_clk``
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - north
     - ``axil_clk``
     - write data accepted
   * - ``s_axil_bresp``
     - out
     - 2
     - north
     - ``axil_clk``
     - always 2'b00 (OKAY)
   * - ``s_axil_bvalid``
     - out
     - 1
     - north
     - ``axil_clk``
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - north
     - ``axil_clk``
     - write response taken
   * - ``s_axil_araddr``
     - in
     - 8
     - north
     - ``axil_clk``
     - read byte address, bits [1:0] ignored
   * - ``s_axil_arvalid``
     - in
     - 1
     - north
     - ``axil_clk``
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - north
     - ``axil_clk``
     - read address accepted
   * - ``s_axil_rdata``
     - out
     - 32
     - north
     - ``axil_clk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - north
     - ``axil_clk``
     - always 2'b00 (OKAY)
   * - ``s_axil_rvalid``
     - out
     - 1
     - north
     - ``axil_clk``
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - north
     - ``axil_clk``
     - read data taken
   * - ``axil_phase``
     - out
     - 1
     - north
     - ``core_clk``
     - high in the core cycle that ends on a rising edge of ``axil_clk``
   * - ``scan_en``
     - in
     - 1
     - north
     - ``core_clk`` in shift
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - clock gates transparent, reset synchronisers bypassed
   * - ``scan_in``
     - in
     - 8
     - north
     - ``core_clk`` in shift
     - scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 8
     - north
     - ``core_clk`` in shift
     - scan chain outputs, 8'h00 in the RTL before stitching
   * - ``mbist_mode``
     - in
     - 1
     - north
     - static
     - run the memory BIST after the next core reset
   * - ``mbist_done``
     - out
     - 1
     - north
     - ``core_clk``
     - memory BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - north
     - ``core_clk``
     - at least one macro failed, valid while ``mbist_done`` is high

Port timing
~~~~~~~~~~~

The outside delays are counted from the mean clock arrival at the port registers, at
the slow corner with 260 ps setup uncertainty.

=====================================  ===========  ===========  ============
ports                                  clock        input delay  output delay
=====================================  ===========  ===========  ============
``s_axis_*``                           core_clk     3.5 ns       3.5 ns
``m_axis_*``                           core_clk     3.9 ns       3.9 ns
``s_axil_*``                           axil_clk     9.6 ns       9.6 ns
other ports (func and bist modes)      core_clk     3.5 ns       3.9 ns
every port (shift mode)                40 ns clock  10 ns        10 ns
=====================================  ===========  ===========  ============

Clocks and resets
-----------------

==================  ==========================  ==================  =========================================
name                source                      period or length    notes
==================  ==========================  ==================  =========================================
``core_clk``        port ``clk``                8.695 ns            40 ns in shift mode
``axil_clk``        ``core_clk`` divided by 2   17.39 ns            made by a clock gate inside the block,
                    inside the block                                rising at the end of each core cycle with
                                                                    ``axil_phase`` = 1
core reset          port ``rst_n``              4 core cycles min   lanes, distributor, merger, BIST, status
AXI4-Lite reset     port ``s_axil_aresetn``     4 core cycles min   AXI4-Lite slave and CTRL
joint reset         both domains in reset       (follows)           divider and the two in-block flags only
==================  ==========================  ==================  =========================================

- Both reset ports are sampled on ``core_clk`` by two registers in series, for
  assertion as well as release. A domain enters reset just after the second rising
  edge of ``core_clk`` at which its port is low, and leaves reset just after the
  second rising edge at which its port is high. The joint reset follows one edge
  after both domains are in reset and ends one edge after either leaves.
- ``clk`` must run during every reset. At power-on both resets are held low together
  for at least 4 core cycles, which is a joint reset.
- During the joint reset ``axil_clk`` has no rising edge and ``axil_phase`` is low.
  Otherwise ``axil_phase`` toggles every core cycle, including through a reset of
  either domain alone.
- With ``test_mode`` = 1 each reset port acts directly on its domain, without the two
  sampling registers.
- While the core domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are 0.
  While the AXI4-Lite domain is in reset, ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are 0.

What each reset does inside the block is described in *Hailsham-MF specification*,
section Resets.

Input stream
------------

- A beat carries 8 bytes, byte k in ``s_axis_tdata[8k+7:8k]``. There is no
  ``tkeep``, so a block of b beats has N = 8 x b bytes.
- A block is the beats up to and including the beat with ``s_axis_tlast``, at most
  512 beats. ``tlast`` on beat 512 is the normal case.
- ``tlast`` on an earlier beat ends a short block, which is compressed at its own
  length. FRAME_ERR is set when that beat is accepted.
- Without ``tlast`` on beat 512 the block ends with beat 512 and is compressed.
  FRAME_ERR is set when beat 512 is accepted. The following beats are accepted and
  dropped up to and including the next beat with ``tlast``.
- ``s_axis_tready`` is high in a cycle in which Hailsham-MF can take a beat. A
  one-beat register at the port takes the next beat while the loading lane writes the
  last one, and the lane takes one beat in eight cycles. Beat k of a block (from 0) is
  accepted at the earliest 8k-4 cycles after beat 0 and 2 cycles after beat k-1.
  Dropped beats are taken one a cycle. The input waits while the next lane in turn is
  busy (STATUS.LANE0_BUSY or LANE1_BUSY). A first beat waiting for that lane is
  accepted at the second edge after the edge at which the bit is cleared. The input
  also waits after a core reset until lane 0 has finished its head fill (512 cycles).
- ``s_axis_tready`` is 0 while ``mbist_mode`` is high.
- BLOCKS_IN counts a block when its last kept beat is accepted.

Input in-block flag
   Set when a beat without ``tlast`` is accepted and cleared when a beat with
   ``tlast`` is accepted, whether the beat is kept or dropped. Only the joint reset
   clears it. After a core-only reset with the flag set, Hailsham-MF first accepts and
   drops beats up to and including the next ``tlast``, and each dropped beat sets
   FRAME_ERR. With the flag clear the next beat starts a new block. After the joint
   reset the flag is clear, so the source must start with a new block.

Output stream
-------------

- Each input block gives one LZ4 block, and the blocks leave in input order. A block
  accepted before a core reset whose output had not fully left is lost.
- Output byte 8w+k of a block is in ``m_axis_tdata[8k+7:8k]`` of word w.
- ``m_axis_tkeep`` is 8'hFF on every word except the last word of a block, where it
  marks the valid bytes from byte 0 upward (8'h01, 8'h03, up to 8'hFF). The bytes
  that it does not mark have no defined value.
- ``m_axis_tlast`` is high on the last word of each block. A block has 2 to 515
  words.
- Once ``m_axis_tvalid`` is high, ``tdata``, ``tkeep`` and ``tlast`` stay unchanged
  until ``m_axis_tready`` is high, except that a core reset withdraws the word.
  ``m_axis_tvalid`` can be low between the words of a block.
- ``m_axis_tvalid`` is 0 while ``mbist_mode`` is high.
- BLOCKS_OUT counts a block when its word with ``tlast`` is transferred. The
  terminator beat is not counted.

Output in-block flag
   Set when a word without ``tlast`` is transferred and cleared when a word with
   ``tlast`` is transferred. Only the joint reset clears it. A core reset in the
   middle of an output block ends that block without ``tlast``. After a core-only
   reset with the flag set, the first word sent is a terminator beat with
   ``m_axis_tkeep`` = 8'h00, ``m_axis_tlast`` = 1 and ``m_axis_tdata`` = 0. The
   terminator beat is offered from the second cycle after the core reset ends. With
   ``mbist_mode`` high it is not offered until a core reset with ``mbist_mode`` low.

The formatter must discard every word up to and including a word with
``m_axis_tkeep`` = 8'h00. No normal block ends with such a word, and the terminator
is the only word that has it.

As an example, a block of 4096 zero bytes gives 26 bytes in four words. The first
match starts at position 1 with offset 1 and length 4090, and the last five bytes
are literals.

====  ======================  ==========  ======
word  ``m_axis_tdata``        ``tkeep``   ``tlast``
====  ======================  ==========  ======
0     64'hFFFFFFFF_0001001F   8'hFF       0
1     64'hFFFFFFFF_FFFFFFFF   8'hFF       0
2     64'h00000050_F6FFFFFF   8'hFF       0
3     bytes 0 and 1 are 0     8'h03       1
====  ======================  ==========  ======

AXI4-Lite
---------

The slave runs on ``axil_clk``. A master that runs on its own divided clock finds
its phase on ``axil_phase``. Registers are 32 bits wide and the address bits [1:0]
are ignored.

- Write address and write data are accepted together. ``s_axil_awready`` and
  ``s_axil_wready`` are high together for one ``axil_clk`` cycle, only after both
  ``s_axil_awvalid`` and ``s_axil_wvalid`` have been seen high, and never while a
  write response is pending. The master may raise the two valids in either order.
- The register changes at the edge at which the write is accepted.
  ``s_axil_bvalid`` rises in the next ``axil_clk`` cycle and stays high until
  ``s_axil_bready``.
- ``s_axil_arready`` is high for one ``axil_clk`` cycle after ``s_axil_arvalid`` has
  been seen high, and never while a read response is pending. ``s_axil_rvalid``
  rises in the ``axil_clk`` cycle after the read is accepted and stays high until
  ``s_axil_rready``.
- ``s_axil_rdata`` holds the register's value just before the edge at which the read
  was accepted.
- At most one write and one read are outstanding, and the two are independent.
- The slave takes at least one ``axil_clk`` cycle from a valid to its ready, since its
  clock gate opens on a request. A master must not rely on a fixed latency.
- Every response is OKAY, including accesses to unmapped addresses and writes to
  read-only registers.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 13 10 13 8 14 34

   * - address
     - name
     - access
     - reset
     - bits
     - field
     - meaning
   * - 0x00
     - ID
     - RO
     - 0x484D4601
     - 31:0
     - ID
     - constant ("HMF", version 1)
   * - 0x04
     - CTRL
     - RW
     - 0x00000010
     - 4:0
     - DEPTH
     - chain depth 0 to 31, 0 for run candidates only. Bits 31:5 read 0.
   * - 0x08
     - STATUS
     - RO, W1C
     - 0x00000000
     - 0
     - FRAME_ERR
     - sticky framing error, a write of 1 clears it
   * -
     -
     -
     -
     - 1
     - LANE0_BUSY
     - lane 0 is in its head fill or holds a block: set at the edge after the block's
       first beat is accepted, cleared when the merger has read the block, at most 5
       words before its last word is transferred
   * -
     -
     -
     -
     - 2
     - LANE1_BUSY
     - the same for lane 1
   * -
     -
     -
     -
     - 3
     - MBIST_DONE
     - as ``mbist_done``
   * -
     -
     -
     -
     - 4
     - MBIST_FAIL
     - as ``mbist_fail``. Bits 31:5 read 0.
   * - 0x0C
     - MBIST_MAP
     - RO
     - 0x00000000
     - 15:0
     - MAP
     - failing macros, see below. Bits 31:16 read 0.
   * - 0x10
     - BLOCKS_IN
     - RO
     - 0x00000000
     - 15:0
     - COUNT
     - blocks accepted since the core reset, wrapping. Bits 31:16 read 0.
   * - 0x14
     - BLOCKS_OUT
     - RO
     - 0x00000000
     - 15:0
     - COUNT
     - blocks completed on the output since the core reset, wrapping. Bits 31:16
       read 0.
   * - other
     - (none)
     - RO
     - 0x00000000
     - 31:0
     -
     - reads 0, writes are ignored

- CTRL is held in the ``axil_clk`` domain and reset by ``s_axil_aresetn``. STATUS,
  MBIST_MAP, BLOCKS_IN and BLOCKS_OUT are held in the core domain and cleared by the
  core reset.
- ``s_axil_wstrb`` is honoured per byte. DEPTH changes only when ``wstrb[0]`` is 1,
  and FRAME_ERR is cleared only when ``wstrb[0]`` and ``wdata[0]`` are both 1.
- LANE0_BUSY and LANE1_BUSY carry no meaning while ``mbist_mode`` is high.

MBIST_MAP has bit 8 x lane + i for each macro:

==  ==================  ==  ==================
i   macro               i   macro
==  ==================  ==  ==================
0   ``u_head``          4   ``u_win_a_even``
1   ``u_chain0``        5   ``u_win_a_odd``
2   ``u_chain1``        6   ``u_win_b_even``
3   ``u_chain2``        7   ``u_win_b_odd``
==  ==================  ==  ==================

Memory BIST pins
----------------

- ``mbist_mode`` is static. It may change only while ``rst_n`` is low.
- With ``mbist_mode`` high, the BIST starts in the first cycle after the core reset
  ends, and both stream ports are held (``s_axis_tready`` = 0,
  ``m_axis_tvalid`` = 0). The AXI4-Lite slave works normally.
- ``mbist_done`` rises when the March C- run over all 16 macros is finished, at the
  10,256th rising edge of ``core_clk`` after the edge at which the core domain leaves
  reset (89.2 us at 115 MHz), at any compare width. ``mbist_fail``, STATUS.MBIST_FAIL
  and MBIST_MAP are read once ``mbist_done`` is high. Before that their value carries
  no meaning.
- The results are held until the next core reset.
- After a BIST run the macros hold no valid data. ``rst_n`` must be pulsed with
  ``mbist_mode`` low before functional use, and the head fill runs after that reset.

Where requests meet
-------------------

Register accesses
~~~~~~~~~~~~~~~~~

- A read and a write of one register accepted at the same ``axil_clk`` edge. The read
  returns the value before the write.
- A read of a core-domain register accepted at the edge at which that register
  changes (a counter step or a new framing error). The read returns the value before
  the change.
- A DEPTH write while blocks are in flight. A lane samples DEPTH when it enters
  SEARCH, at most 23 core cycles after its block's last beat is accepted. Blocks
  already in SEARCH or waiting for output keep the depth they sampled, and the new
  value applies from the next block to enter SEARCH. For a write accepted up to 23
  core cycles after a block's last beat the order is free and either depth may apply
  to that block; a write accepted 24 or more cycles after it never applies to it.
- A FRAME_ERR clear and a new framing error. The clear acts in both core cycles of
  the ``axil_clk`` cycle after the write is accepted. A framing error in the same
  core cycle as the clear wins, so FRAME_ERR stays set. A framing error in the first
  of the two core cycles is cleared by the second, as it would be had it come before
  the write.

Copy B
~~~~~~

- Drain reads and search accesses never meet. A lane's copy B belongs to SEARCH until
  that lane's search is done, and to DRAIN after it. While one lane searches, the
  merger drains the other lane's copy B.
- Token writes and the current-side prefetch share copy B during SEARCH. The walk
  unit serialises them, and their order is internal and cannot be seen at the ports.

BIST and functional traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mbist_mode`` holds both streams and BIST owns every macro, so they never meet. The
data of blocks in flight when the core reset started the BIST is lost, and
functional use needs a core reset with ``mbist_mode`` low afterwards.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

Core reset alone during input traffic
   ``s_axis_tready`` is 0 from the cycle the domain enters reset. A beat that the
   source holds valid waits and is not lost at the port. The beats of the current
   block that were already accepted are lost with that block. The input in-block
   flag keeps its value, so after the reset Hailsham-MF drops beats up to and
   including the next ``tlast`` if the source was inside a block, and then starts
   with lane 0.

Core reset alone during output traffic
   ``m_axis_tvalid`` is 0 from the cycle the domain enters reset, and a word that was
   offered but not taken is withdrawn. If the output in-block flag is set, the first
   word after the reset is the terminator beat. If it is clear (the reset came
   between blocks, or before the first word of a block was taken), no terminator is
   sent. Blocks whose output had not fully left are lost.

Core reset alone, seen on AXI4-Lite
   AXI4-Lite transfers go on and complete normally. While the core domain is in
   reset, STATUS, MBIST_MAP, BLOCKS_IN and BLOCKS_OUT read their reset values and a
   FRAME_ERR clear has no effect.

AXI4-Lite reset alone
   The ready and valid outputs drop to 0 from the cycle the domain enters reset. A
   transfer whose response had not been taken is lost, and the master must treat it
   as not done. Its write may or may not have changed a register. CTRL is back at
   0x00000010 after the reset in any case, and a FRAME_ERR clear may or may not have
   happened, so software repeats it. A request that the master still holds valid after
   the reset is accepted as a new transfer. The streams are not affected, lanes in
   flight keep the depth they sampled, and lanes that enter SEARCH during or after
   the reset use 16 until CTRL is written again.

Joint reset
   Both of the above happen, and both in-block flags are cleared. No beats are
   dropped and no terminator beat is sent afterwards. The source must start with a
   new block, and the formatter is expected to be reset with the block, since a cut
   output block is not ended by a terminator.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===========================  ==================================================
reset                  access in the first cycle    outcome
                       after it ends
=====================  ===========================  ==================================================
core alone             beat on ``s_axis``           accepted once, at the earliest at the next edge.
                                                    Dropped if the input in-block flag is set,
                                                    otherwise the first beat of a block for lane 0,
                                                    taken after lane 0's head fill
core alone             ``m_axis_tready`` high       the terminator beat if the output in-block flag
                                                    is set (section Output stream), otherwise no
                                                    word until lane 0's block has been searched
core alone             AXI4-Lite read of STATUS     the core registers' reset values until they
                                                    change
core alone, BIST       ``mbist_mode`` high          the BIST starts in that cycle
AXI4-Lite alone        AXI4-Lite read or write      accepted once, at the earliest at the first
                                                    ``axil_clk`` edge after the reset ends. CTRL reads
                                                    0x00000010 until written
AXI4-Lite alone        beat on either stream        not affected by the reset
joint                  beat on ``s_axis``           the first beat of a new block for lane 0, taken
                                                    after lane 0's head fill
joint                  AXI4-Lite request            accepted once ``axil_clk`` runs again, with every
                                                    register at its reset value
=====================  ===========================  ==================================================
