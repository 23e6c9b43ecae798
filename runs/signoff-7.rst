signoff-7: the partition of layout-8
====================================

``signoff run signoff/etdfe_chain.toml -j 3 --record`` on the partition of
``layout-8``, 50 minutes beside the top's global and detailed routing. It is
the partition's first SIGNOFF PASS built by ``make`` from the checkout::

    PASS  slack        36 of 36 items passed, 1696 s
    PASS  clocks       10 of 10 items passed, 2212 s
    PASS  mutants      2 of 2 items passed, 2988 s
    SIGNOFF PASS etdfe_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run of the same command stopped at its slack check, because the
pending row of the partition's setup no longer failed
(``nothing fails under the pending row etdfe_chain:slack: remove the
row``). The row was taken out of ``signoff/pending`` and the run was
started again from the beginning.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-6`` (``layout-6``)
     - ``signoff-7`` (``layout-8``)
     - limit
   * - setup at SS, func
     - -1.9 ps, 2 endpoints
     - +0.3 ps, at the output port ``out_q[1]``
     - 0
   * - hold at FF
     - +10.5 ps
     - +12.5 ps
     - 0
   * - port-register skew
     - 31.6 ps
     - 26.8 ps
     - 50 ps
   * - clock slew at TT
     - 46.9 ps
     - 56.1 ps
     - 60 ps
   * - mean register clock arrival at SS
     - 185.3 ps
     - 185.0 ps
     -
   * - static drop on VDD
     - 0.466%
     - 0.466%
     - 0.5%
   * - power, sustained workload
     - 65.1 mW
     - 65.1 mW
     -
   * - mutants
     - 96.7%, control 100%
     - 96.7%, control 100%
     - 85%, 70%
   * - cell area, wire length, vias
     - 6,972 um2, 253.6 mm, 458,178
     - 6,941 um2, 251.7 mm, 452,147
     -

The two observation inputs of ``signoff-6`` pass now, ``obs_i[4]`` with
14.6 ps and ``obs_q[2]`` with 25.4 ps. The four worst paths are outputs
(``out_q[1]``, ``out_q[6]``, ``out_i[10]``, ``out_q[8]``, 0.3 to 9.6 ps).
``out_q[1]`` has 0.3 ps. The swap session skips paths to ports, because
OpenSTA crashes on their points (``layout-8``). The path is met with no margin,
and the repair stage has nothing that works on it. A later change that
slows this path by a picosecond fails the partition.

The clock slew at TT rose by 9.2 ps with the ICGx8DC clock gates and the
SRAM clock buffers of ``clock-2`` and stays under its limit. The mean
register arrival did not move, so the top balances to the same partition
latency as before. ``runs/signoff.csv`` now holds this run's figures.
