Mutants and their survivors
===========================

``signoff run signoff/hailsham_mf.toml --only coverage,mutants`` on the RTL at CMP_BYTES 4. The default draw passes;
a second draw (``--seed 2``), taken as a review, misses the bar over all modules.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - result
   * - default, before the ``runs`` case
     - 27 of 30
     - 16 of 20
     - pass
   * - default, after
     - 27 of 30
     - 16 of 20
     - pass, the same seven survivors
   * - seed 2, before
     - 23 of 30
     - 13 of 20
     - both bars missed
   * - seed 2, after
     - 25 of 30
     - 14 of 20
     - all-modules bar missed (85% needed)

Coverage is 99.43% of lines and 98.70% of branches.

We added the ``runs`` case (``model/gen_cases.py``): blocks of letter runs followed by period-2 patterns that break
in their sixth byte or by runs of exactly nine bytes one byte later, framed by random bytes, sent at depth 16 and at
depth 0 after a core reset. It catches three survivors of the seed 2 draw: the walker taking the fourth slot's
period for every position, a bit of the period-2 test inverted, and the capture condition of lane 1 inverted.

Survivors that stay, with what they change. None changes the output bytes that the specification defines, so we
found no port-level test for them:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
   * - collar port select inverted, collar port B enable stuck at 1, BIST port stuck at 0
     - the march runs on the other port or on both. The memory models never fail and the testbench may not force a
       fault inside the design, so the BIST result is the same. This is a real gap of the bench: the collars' fail
       path is tested only by the lane's own development bench.
   * - run detector, one equality bit stuck at 0
     - a period-1 run found in the fourth slot starts one byte earlier, where the chain's first link already points;
       only cycles change.
   * - search start no longer clears the candidate queue
     - every search ends with the queue's pointers equal, which behaves as cleared (seen at all 651 search starts in
       a probe outside the bench, not proved).
   * - hash unit ``s3_valid`` without reset
     - one extra chain write in the head fill after a reset; LOAD rewrites every link that SEARCH reads.
   * - run positions wait for a chain read; a replayed verdict accepted; selector ``active`` without reset; an empty
       backward chunk; search starting a cycle early; one slot fetched again
     - cycles only, inside no bound that the specification states.
   * - clock gates held open; an unused copy A read
     - power only, for the power check of the final netlist.
   * - head fill covering half the table
     - stale head entries add only candidates that fail the compare; cycles only.
   * - a hash bit inverted
     - renumbers the head buckets; nothing changes at the ports.
   * - chunks dropped on a squash
     - would matter only on a replay while an extension is open; no vector reached that case, and it is not proved
       unreachable. Listed as a weakness of the bench.
