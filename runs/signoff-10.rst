signoff-10: the partition of layout-13
======================================

``signoff run signoff/etdfe_chain.toml -j 3 --record`` on the partition
that ``make`` rebuilt from an empty build folder in ``layout-13``, beside
the top's tree stage, global route and detailed route, 72 minutes::

    PASS  slack        36 of 36 items passed, 1830 s
    PASS  clocks       10 of 10 items passed, 3585 s
    PASS  drc          3 of 3 items passed, 4117 s
    PASS  mutants      2 of 2 items passed, 4314 s
    SIGNOFF PASS etdfe_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals that of ``signoff-7`` on ``layout-8``, and the
recorded figures left ``runs/signoff.csv`` unchanged:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-7``
     - ``signoff-10``
   * - setup at SS, func
     - +0.3 ps
     - +0.3 ps (0.000309 ns)
   * - hold at FF
     - +12.5 ps
     - +12.5 ps
   * - clock slew at TT
     - 56.1 ps
     - 56.1 ps
   * - port-register skew
     - 26.8 ps
     - 26.8 ps
   * - static IR drop
     - 0.466%
     - 0.466%
   * - power, sustained workload
     - 65.1 mW
     - 65.1 mW

The partition is therefore signed off as built by ``make`` from the
checkout, on this machine as on the one before.
