signoff-9: the top of layout-12
==============================

``signoff run signoff/etdfe_top.toml -j 10 --record`` on the final
database of ``layout-12``, with the partition of ``layout-8``. The pending
rows were set before the run from the flow's own figures (hold at FF and
the clock slew at TT read on ``6_final.spef``). One run, 34 minutes::

    OPEN  size         1 of 2 items passed
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.009293 ns (at least 0), u_engine/u_control/cancelling_q[1]$_SDFF_PP0_/QN to u_engine/u_control/cancel_count_q[4]$_SDFFE_PP0P_/D; 3 of 20992 endpoints miss
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 62.153 ps (at most 60), u_regs/events_clear[1]$_SDFF_PP0_/CLK; 7 of 10236 pins over
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN etdfe_top (not signed off): 26 passed; open: size, slack, clocks

Figures against ``signoff-8``: setup at SS +5.1 ps (+5.0), hold at FF
-9.3 ps (+7.4), static drop 1.29% (1.29%), power 135.7 mW (135.8 mW),
port-register skew 67.8 ps at the AXI group (67.7 ps). The cause of the
hold misses and of the later partition clock is in ``runs/layout-12.rst``,
with the results of ``make clock-insertion`` and ``make flat-timing`` on
this run's parasitics. ``runs/signoff.csv`` now holds this run's figures.
