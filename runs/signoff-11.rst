signoff-11: the partition of layout-14 on a new build machine
=============================================================

The build machine was replaced, and the partition's sign-off folder went
with it. The top's ``levels`` check needs the partition's own whole run on
the same GDS, so ``signoff run signoff/etdfe_chain.toml -j 3 --record`` ran
again on the partition of ``layout-14``, beside the top's repair stage, in
49 minutes::

    PASS  slack        36 of 36 items passed, 1586 s
    PASS  clocks       10 of 10 items passed, 2592 s
    PASS  drc          3 of 3 items passed, 2813 s
    PASS  mutants      2 of 2 items passed, 2927 s
    SIGNOFF PASS etdfe_chain: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every timing, clock, drop and area figure equals that of ``signoff-7`` and
``signoff-10``: setup at SS +0.3 ps, hold at FF +12.5 ps, clock slew at TT
56.1 ps, port-register skew 26.8 ps, static drop 0.466%. Two figures in
``runs/signoff.csv`` moved in their last digit, the bench's cycle count of
one run (55,508 against 55,507) and the power (65.1427 against 65.1428 mW).
