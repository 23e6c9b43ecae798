bench-2: refit bound after simultaneous captures
================================================

With the pairing fixed, every capture buffer and fitted table matched the
model, and only the refit bound failed:

::

  both captures, chain 0: POINT_CYCLES 1024, REFIT_CYCLES 1301
  both captures, chain 1: POINT_CYCLES 1024, REFIT_CYCLES 2325
  ERROR cycle 93176 [both captures] both captures, chain 1 REFIT_CYCLES 2325, limit 2304

Diagnosis. The bound is 256 + 2048 / LANES = 2304 at one lane. Chain 1's
refit was made of 32 cycles from the last pair to the solver's start (the last
pair's terms land 31 cycles after it arrives), a solve of 237 cycles, 9 cycles
of point-unit setup and two back-to-back passes of 1024. The solve itself was
within its 256 cycles, but the handover on either side was not budgeted. The
solve's critical path is the pivot chain: pivot update, a 12-cycle reciprocal
and the row factor, eight times. A schedule study showed that a faster
reciprocal alone gave little, because each row factor had one storage word,
so a later step could not write its factor until every reader of the earlier
one had passed.

Fix. The reciprocal now retires three quotient bits a cycle (9 cycles), the
operand store has extra banks for the last factor columns, the solve starts
as soon as the sums it reads first are final, and the point unit sets up from
C_1 to C_7 and adds C_0 at each row start, since C_0 only moves the constant.
Every result is unchanged bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - last pair to solver start
     - 32
     - 23
   * - solve, start to done
     - 237
     - 212
   * - solver done to first point write
     - 9
     - 2
   * - REFIT_CYCLES, chain 1, LANES = 1 (bound 2304)
     - 2325
     - 2284
   * - REFIT_CYCLES, chain 1, LANES = 2 (bound 1280)
     - 1302
     - 1261
   * - engine cells (Yosys generic, LANES = 1)
     - 57,705
     - 59,112

After the fix the bench passes all six runs (9 of 9 items). The LANES = 2
figure comes from the engine's own unit bench, since the top-level bench
cannot override the parameter.
