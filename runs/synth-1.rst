synth-1: first synthesis of both levels
=======================================

The first full synthesis of each level with the flow's settings (ASAP7 at
SS, ``ABC_CLOCK_PERIOD_IN_PS`` 1000, hierarchy kept, LVT first, no adder map,
``-noabc`` structural mapping, LANES = 1), from ``make chain-synth`` and
``make top-synth``. The top reads the partition as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - plan (cells)
     - size limit (cells)
     - cells
     - flops
     - area (um2), standard cells and SRAMs
   * - ``etdfe_chain``
     - 21,000
     - 63,000
     - 44,966
     - 4,931
     - 9,951, of which 3,937 SRAMs
   * - ``etdfe_top`` without the partitions
     - 8,000
     - 24,000
     - 73,578
     - 9,781
     - 9,391

Later syntheses of the same RTL with the flow's final settings read 45,685
cells (10,152 um2) for the partition and, after the refit change (``bench-2``),
71,455 cells (9,429 um2) for the top.

Report lines (``synth_stat.txt``)::

  44966  9950.96 etdfe_chain
  73578 9.39E+03 etdfe_top
   9725 1.32E+03   ls_points$etdfe_top.u_engine.u_points
   6097  627.946   ls_solver$etdfe_top.u_engine.u_solver
  11686 1.49E+03     ls_operand_store$etdfe_top.u_engine.u_solver.u_store

Diagnosis. The partition is about twice its plan and within its limit. ASAP7
counts run high because every flop is a DFFHQN with inverters on both sides,
and the largest units are the Farrow (three channels of three Booth products)
and the interpolator and gain multipliers. The top is nine times its plan and
three times its limit: the engine alone is about 65,000 cells. Of that, the
two float multiply-subtract lanes and the reciprocal are about 13,600, the
operand store about 11,700, the point pass about 9,700 and the two chains'
sums and accumulators about 16,000. The 2,960 flops of the 40-bit sums and
the solver's 1,544-bit input select are fixed by the specification, so the
plan's 8,000 cells for the whole top cannot hold a float solve in 256 cycles.

LANES. A second lane adds about 2,200 cells to the point pass (engine unit
synthesis, 8,992 against 11,207 cells) and shortens the refit from 2,284 to
1,261 cycles. With the top already far over its plan, LANES stays at 1, the
value nearest the plan; both settings meet their refit bound.

Cell areas set the floorplan: about 6,110 um2 of standard cells in the
partition and 9,394 um2 at the top, with 7,874 um2 of SRAMs, give at 53% the
outlines recorded and derived in ``flow/chain/config.mk`` and
``flow/top/config.mk``.

Open: the top's size is listed in ``signoff/pending``. Cutting it needs an
architecture change of the engine (a narrower float format, one lane with a
longer solve bound, or sums in a memory), which goes through the design review
first.
