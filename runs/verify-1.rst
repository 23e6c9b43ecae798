verify-1: coverage at both levels and the mutant survivors
==========================================================

``signoff run signoff/etdfe_top.toml --only coverage`` and ``--only mutants``,
and the same for ``signoff/etdfe_chain.toml``, each with its own ``--out``,
before and after the tests below. The bench gained a ``solver`` run (every
pivot forced to 2^14, the shadow table compared with a model of the solver's
float arithmetic), slot markers right behind each swap commit, constant
envelopes with the supply scale over all 16 low nibbles, test-mode clock
checks at power-up, and the release timing of a core reset. A partition bench
(``tb/etdfe_chain_tb.sv``, ``+test=partition``) drives what the top cannot
reach: write lane 1, which the top leaves idle at ``LANES`` = 1, and an
offset of -4, which ``axi_regs`` saturates. It is listed as an extra bench of
the partition and counts for coverage and mutants, not at a release.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
     - mutants before (all, control)
     - mutants after (all, control)
   * - ``etdfe_top``
     - 99.7% (1561/1565)
     - 100% (1564/1564)
     - 98.6% (790/801)
     - 99.9% (786/787)
     - 26/30, 17/20
     - 30/30, 19/20
   * - ``etdfe_chain``
     - 100% (490/490)
     - 100% (489/489)
     - 97.4% (150/154)
     - 100% (148/148)
     - 27/30, 17/20
     - 29/30, 20/20

Exclusions, each with its reason in ``signoff/coverage_top.toml`` and
``signoff/coverage_chain.toml``: the clamp of the table's envelope index at
63 and of the delayed envelope at 4095 (the envelope is at most 2896, 3258
with the Farrow overshoot, checked against the model over all corner
patterns and every fraction), and at the top only, the offset of -4 and write
lane 1, which the partition bench drives.

Of the 13 survivors listed in ``mutants-1``, eleven are killed by the tests
above. Two survive and are equivalent: ``ls_control.sv:333`` (the count is
reloaded to 4 before every read, and with bit 2 inverted it still reaches 1 on
the same cycle) and ``carry_save_tree.sv:56`` (it changes products only for
inputs of 28,588 and more, while the input stays below about 19,100; a sweep
of every magnitude and sign gave the same supply target). The tool set aside
``table_access.sv:72`` (idle SRAM pins) and ``clock_gate.sv:10`` (scan mode
only), which are not tested by the bench.

Still uncovered at the top: the ``else`` at ``axi_regs.sv:450``. It is
reachable in silicon but not in a zero-delay simulation, because every change
of ``mem_ack`` lands on a core edge at which ``axi_clk`` also rises, and the
simulation lets ``axi_regs`` see the new value on that edge where the silicon
would see the old one. The handshake works either way, but the simulation is
one AXI cycle optimistic on signals from the core domain into ``axi_regs``.
This is listed as an open weakness of the bench, not excluded.

CI runs coverage at both levels side by side (step ``coverage`` of
``scripts/ci.sh``), which added about 1.5 minutes on a quiet machine and
7.5 minutes under the load of this session.
