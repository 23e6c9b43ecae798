signoff-6: the partition of layout-6
====================================

``signoff run signoff/etdfe_chain.toml -j 6 --record`` on the routed and
repaired partition of ``layout-6``, 20 minutes beside the top's placement.
26 checks pass and setup stays open, by 1.9 ps::

    OPEN  slack        35 of 36 items passed, 485 s
            fail setup/func/SS: -0.001901 ns (at least 0), obs_q[2] to u_capture_unit/observed_q[2]$_DFF_P_/D; 2 of 10918 endpoints miss, by 0.002342 ns in all
    SIGNOFF OPEN etdfe_chain (not signed off): 26 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-4`` (``layout-4``)
     - ``signoff-6`` (``layout-6``)
     - limit
   * - setup at SS, func
     - -4.4 ps, 5 endpoints, from ``rst_n``
     - -1.9 ps, 2 endpoints, TNS -2.3 ps, from ``obs_q[2]`` and
       ``obs_i[4]``
     - 0
   * - hold at FF
     - +13.8 ps
     - +10.5 ps
     - 0
   * - port-register skew
     - 36.9 ps
     - 31.6 ps
     - 50 ps
   * - clock slew at TT
     - 50.0 ps
     - 46.9 ps
     - 60 ps
   * - mean register clock arrival at SS
     - 184.8 ps
     - 185.3 ps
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
   * - wire length, vias
     - 255.3 mm
     - 253.6 mm, 458,178
     -

The reset paths pass now. The two misses are observation inputs, whose
budget leaves 250 ps of the cycle inside the partition. Each runs through
the input buffer and six hold buffers (about 190 ps at SS) to its register
in the capture unit::

                              0.7500    0.9508 v input external delay
     1    2.6178    0.0214    0.0094    0.9601 v obs_q[2] (in)
     1    2.7154    0.0133    0.0224    0.9826 v hold10088/Y (BUFx3_ASAP7_75t_SL)
     ...
                    0.0109    0.0000    1.1528 v u_capture_unit/observed_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                       -0.0019   slack (VIOLATED)

The repair after routing (``layout-6``) times with the flow's constraints,
where ``scan_en`` is free. Its worst paths were therefore ``scan_en`` paths
that sign-off does not time in the functional mode, and it never worked on
these two. Repairing setup in the functional mode did not reach them
either, because the repair keeps every buffer, and the fix that closed them
is a threshold swap of their buffers (``eco-3``).

The survivor of the mutant run is ``carry_save_tree.sv:56``, the same
mutant that ``verify-1`` found equivalent over the whole input range of the
CORDIC's gain rows. ``runs/signoff.csv`` now holds this run's figures.
