Cell count and compare width
============================

We counted cells by unit at the first synthesis of the whole design, with the hierarchy kept, the ABC area
script and the typical Liberty view (``scripts/count_cells.py``, with ``HMF_CMP_BYTES`` set for each width).
ABC's buffers are left out because the flow removes them at the floorplan.

.. list-table::
   :header-rows: 1

   * - CMP_BYTES
     - cells
     - flops
     - lane
     - search unit
   * - 4
     - 45,914
     - 7,199
     - 20,145
     - 15,001
   * - 5
     - 46,497
     - 7,271
     - 20,513
     - 15,369
   * - 6
     - 46,941
     - 7,331
     - 20,631
     - 15,487
   * - 7
     - 47,432
     - 7,399
     - 20,920
     - 15,776
   * - 8
     - 47,816
     - 7,451
     - 21,120
     - 15,976

The compare width moves the count by only 1,900 cells over its range, because the extender is a small part of
the lane. We set ``CMP_BYTES`` to 4, which comes nearest the planned 31,000 cells. The design is still
48% over the estimate: each lane holds about 20,100 cells against 13,000 planned, and the shared part about
5,600 against 5,000. The unit table at CMP_BYTES 4 is ``runs/cells_by_unit.txt``.

Where the lane exceeds its budget:

- The current side (5,700 cells with its copy B capture) keeps a four-word store of the current bytes across
  match jumps and arbitrates copy B between prefetch, extension reads and token writes. The plan did not give it
  a line of its own.
- The extender (3,700) carries first verdicts, forward and backward extension and a stream of one chunk per
  cycle for long matches, with its pipeline registers.
- The BIST collar (1,400, of which 513 flops) registers every macro output before the compare, because a macro
  output must reach a register with no logic in front.
- The flops that have no reset each take a tie cell at placement on this kit (about 7,700 cells in all), which the
  count above does not include.

No function was cut or added to move the count. The throughput cost of the narrower compare is in the bench
figures of ``runs/runs.rst``.
