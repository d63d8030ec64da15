Cycle estimate from the reference model
=======================================

We estimated the SEARCH and DRAIN cycles of one lane per block from the reference model's own
search trace, before any RTL exists. The figures below were produced by::

    python3 model/cycles.py --rst                     # tables below
    python3 model/cycles.py --blocks                  # per block
    python3 model/hmf_workload.py --blocks 8          # compression ratio

The estimate replays every SEARCH position of the model in the lane's timing: a chain read gives
its link two cycles later, a hop issues every two cycles, and a candidate's first verdict arrives
five cycles after the chain read that produced it, with at most three candidates waiting for a
verdict. When a walk ends without a match, the chain read for the next position issues in the slot
of the next hop, so it overlaps the last verdicts. When a match is taken, that read is dropped and
the walk restarts two cycles after the last verdict or extension. The extender shares copy A with
the candidate reads, so a full first verdict holds the hops for as long as the extender reads. A run
candidate needs no chain read. All of these values are constants at the top of ``model/cycles.py``.

Two assumptions are ours and may differ from the RTL:

- Backward extension runs for every candidate with a forward length of at least 5 where
  ``cur > anchor`` and the candidate is above byte 0, one copy A read per CMP_BYTES bytes, because
  the first verdict compares forward bytes only.
- The extender issues copy A reads every cycle until the compare result of the mismatching read
  returns, so copy A stays busy for two cycles after that read.

DRAIN is counted as 4 cycles of start-up, 4 cycles per sequence and one cycle per 8 literal bytes
of each literal run. The rate is ``2 x N / (N + S + D)`` bytes per cycle, which is
``2 x 4096 / (4096 + S + D)`` for full blocks (LOAD takes 8 cycles per beat and the two lanes overlap).

Results
-------

S and D are in cycles per block, rate in input bytes per cycle. Every block starts from a core reset
at the start of its case, in the same order as the test vectors in ``tests/cases``. The depth case
runs its blocks at depths 1, 31, 0 and 16.

.. list-table:: CMP_BYTES = 8
   :header-rows: 1

   * - Case
     - Blocks
     - S mean
     - S max
     - D mean
     - D max
     - Rate mean
     - Rate worst
   * - workload
     - 8
     - 22204
     - 22724
     - 1436
     - 1460
     - 0.295
     - 0.290
   * - one_lane
     - 4
     - 21976
     - 22208
     - 1448
     - 1465
     - 0.298
     - 0.295
   * - edge
     - 14
     - 10656
     - 40843
     - 265
     - 2000
     - 1.011
     - 0.180
   * - tagwrap
     - 34
     - 39
     - 62
     - 13
     - 23
     - 0.682
     - 0.582
   * - depth
     - 4
     - 15186
     - 24417
     - 1211
     - 1485
     - 0.478
     - 0.274
   * - framing
     - 4
     - 17022
     - 22875
     - 1163
     - 1466
     - 0.339
     - 0.288
   * - backpressure
     - 4
     - 21968
     - 22537
     - 1446
     - 1461
     - 0.298
     - 0.292
   * - resets
     - 6
     - 21944
     - 22266
     - 1434
     - 1468
     - 0.298
     - 0.294

.. list-table:: CMP_BYTES = 4
   :header-rows: 1

   * - Case
     - Blocks
     - S mean
     - S max
     - D mean
     - D max
     - Rate mean
     - Rate worst
   * - workload
     - 8
     - 23738
     - 24486
     - 1436
     - 1460
     - 0.280
     - 0.273
   * - one_lane
     - 4
     - 23590
     - 23902
     - 1448
     - 1465
     - 0.281
     - 0.278
   * - edge
     - 14
     - 10987
     - 40843
     - 265
     - 2000
     - 0.931
     - 0.180
   * - tagwrap
     - 34
     - 40
     - 63
     - 13
     - 23
     - 0.677
     - 0.566
   * - depth
     - 4
     - 16047
     - 25888
     - 1211
     - 1485
     - 0.465
     - 0.261
   * - framing
     - 4
     - 18228
     - 24381
     - 1163
     - 1466
     - 0.322
     - 0.274
   * - backpressure
     - 4
     - 23571
     - 23917
     - 1446
     - 1461
     - 0.281
     - 0.278
   * - resets
     - 6
     - 23467
     - 23733
     - 1434
     - 1468
     - 0.283
     - 0.280

The workload compresses 32768 bytes to 16471 (ratio 1.989). Per block the ratio lies between 1.957
and 2.011. Over the first 256 workload blocks it lies between 1.946 and 2.048 (1.994 overall).

Discussion
----------

At CMP_BYTES = 8 the workload needs at most 22724 SEARCH cycles and sustains at least 0.290 bytes per
cycle, which is inside the 24000-cycle and 0.28 bytes-per-cycle margins we set for the estimate and
above the 0.25 target. The walker timing was therefore left as described above.

Most SEARCH cycles go to positions that end as literals. A workload block has about 1130 of them and
each walks about 4.3 candidates, because 4096 positions share 512 hash buckets and the random digits
of the records collide. The 295 match positions walk about 6.2 candidates each, of which 3.6 pass the
first verdict and use the extender.

Incompressible data is the slowest input. The random edge blocks take about 40800 SEARCH cycles
(0.18 bytes per cycle) because every position walks its colliding chain without a match. The text
block of the edge case, with a lower share of repeated strings, takes 23571 cycles.

With CMP_BYTES = 4 the workload falls to 0.273 bytes per cycle in its worst block, still above the
0.25 target but below our 0.28 margin, so 8 stays the default.

Not checked
-----------

These figures come from the model's trace and the constants above, not from the RTL. The throughput
figure printed by the testbench's workload run replaces them once the RTL runs. The short blocks
of the edge and tagwrap cases are listed for completeness only, since their load and drain
start-up dominate.

We also decoded the LZ4 blocks of every case once with the installed ``lz4`` command (v1.10.0, each
block wrapped in a legacy frame), and all 78 blocks matched their input. That check is not part of
``model/test_model.py``, which uses its own decoder.
