signoff-4: the partition of layout-4
====================================

``signoff run signoff/etdfe_chain.toml -j 10 --record`` on the routed and
repaired partition of ``layout-4``, 17 minutes. It ended with SIGNOFF FAIL
only because two pending rows had nothing left under them (clocks and
electrical, now removed): 24 checks pass, and setup stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2`` (``layout-3``)
     - ``signoff-4`` (``layout-4``)
     - limit
   * - setup at SS, func
     - -54.6 ps, 42 endpoints
     - -4.4 ps, 5 endpoints, TNS -10.5 ps
     - 0
   * - hold at FF
     - +9.8 ps
     - +13.8 ps
     - 0
   * - port-register skew
     - 53.1 ps at SS, 5 of 504 registers
     - 36.9 ps at FF, 0 of 508 over
     - 50 ps
   * - clock slew at TT
     - 46.5 ps
     - 50.0 ps
     - 60 ps
   * - pins over the slew limit at SS
     - 74
     - 0
     - 0
   * - mean register clock arrival at SS
     - 184.5 ps
     - 184.8 ps
     -
   * - static drop on VDD
     - 0.466%
     - 0.466%
     - 0.5%
   * - power, sustained workload
     - 65.2 mW
     - 65.1 mW
     -
   * - mutants
     - 96.7%, control 100%
     - 96.7%, control 100%
     - 85%, 70%

The tool's own lines::

    OPEN  slack        35 of 36 items passed, 100 s
            fail setup/func/SS: -0.004372 ns (at least 0), rst_n to u_capture_unit/g_ring[9].u_entry_gate/u_gate/ENA; 5 of 10918 endpoints miss, by 0.01047 ns in all
    SIGNOFF FAIL etdfe_chain (not signed off): 24 passed; failed: clocks, electrical; open: slack

The reset paths into the capture unit's clock gates still bind. With 100
ps more of the cycle inside, they went from -54.6 to -4.4 ps. The reset
crosses the block from its pin through three repeaters (164 ps), and the
gates check the enable at their own clock pins, which the tree reaches at
97 ps against the 201 ps of the budget's reference register::

    0.2013 ^ u_cordic_vector/stage3[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6323 v rst_n (in)
    0.7954 v wire3527/Y (BUFx12f_ASAP7_75t_R)
    1.0215 ^ u_capture_unit/g_ring[9].u_entry_gate/u_gate/ENA (ICGx1_ASAP7_75t_L)
    1.0970 ^ u_capture_unit/g_ring[9].u_entry_gate/u_gate/CLK (ICGx1_ASAP7_75t_L)

The port skew and the slew pins, both open in ``signoff-2``, pass.

A run of ``--only timing`` after the pending rows were changed checks that
the partition is OPEN on setup alone. The top has not been built on these
views yet, so ``signoff-3`` stands on the partition of ``layout-3``.
