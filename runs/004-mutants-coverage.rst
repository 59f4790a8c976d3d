004 Mutants and coverage
========================

Sign-off's function checks ran on the top (``signoff run --only
lock,design,bench,mutants`` and ``--only coverage``). The bench passed all 11
runs. Coverage reached 99.6% of lines and 99.0% of branches.

First draw (commit a98c5be): 25 of 30 mutants over all modules were caught,
one short of the 85% bar, and 14 of 20 in control logic (70%, at the bar).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run saw it
     - Better test
   * - arbiter count reset to 1 instead of ``RAY_SLOTS``
     - every ray still completes, only slower
     - the workload run fails below 7.99 box tests per cycle
   * - exit plane of one axis rounded down
     - no ray's hit turned on one ulp of an exit plane
     - 864 rounding-critical rays in the fpspecial case, each checked by
       the model to change its records when its plane's rounding is broken
   * - rounding carry into the exponent miscomputed
     - no plane rounded across a power of two where it mattered
     - the same rays, with carry kinds

Second draw, same seed (commit 44281e0): 28 of 30 over all modules (93%) and
14 of 20 in control logic (70%). The run took 1,157 s. The check could not
prove any survivor equivalent: its prover ran out of memory on the flattened
block of 16 lanes and was ended, so every survivor below counts against the
bars.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - stack, bit 29 of a dropped entry's distance stuck at 1 (lane 09)
     - shows only when lane 09 drops an entry of 2.0 or more at an even
       position and the sticky flag turns on it; the overflow case gets rays
       aimed at it
   * - clk side of the configuration crossing captures without the handshake
     - the held values are stable outside a transfer, so the captured values
       are the same; the hazard is a capture during a change, which a
       zero-delay simulation cannot show; the crossing check of the whole
       sign-off run covers the structure
   * - stack count not cleared by ``rst_n``
     - a slot's count is cleared again when its next ray arrives, and a slot
       without a ray never reads it
   * - four data-register enables stuck at 1 (setup, plane unit,
       response tag)
     - these enables only save clock power: the registers load values that
       nothing reads until the next valid load
   * - ``tmax`` NaN term of the hit test stuck at 0
     - a NaN ``tmax`` already makes ``tfar`` NaN, because the minimum keeps
       its first operand against a NaN, so the hit test is false either way
