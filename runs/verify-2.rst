verify-2: the AXI slave's handshake and the divider's hold, changed after the freeze
===================================================================================

Two faults of the frozen RTL were shown by cases that the tests did not
cover. Both are in the top's AXI slave and reset controller, and both are
listed as L1 and L2 in ``doc/design_review.rst``.

L1. A master that drops ``s_axi_awvalid`` and ``s_axi_wvalid`` under ready as
it enters reset still had its write carried out, because ``axi_regs``
committed in its ready cycle without looking at the valids, and the AXI reset
reaches it about two AXI edges after the pin. ``axi_regs`` now writes,
commands, clears events and starts an engine access only at an edge where the
valids are still high under ready, and returns to idle otherwise.

L2. The four core cycles that started the divider's hold were counted in flops
without a reset (the synchronizers' second and third stages and the two
histories). From a power-up state with ``third_stage`` at 0 and both histories
at 111, the divider was held from the first edge, and ``axi_regs`` kept its
power-up state through the reset. Any count in such flops can power up
looking finished, so the hold now waits for ``regs_at_reset``, which
``axi_regs`` decodes from every register that has a reset. While both resets
are asserted, the divider is also cleared in each cycle in which ``axi_clk``
falls anyway, which brings its copy ``axi_phase`` into step. One cycle of clear
when the first synchronizer releases makes the divider known in the
four-state check, where ``regs_at_reset`` stays unknown through the reset.

Tests
-----

Each new test was run on the RTL before the change and after it.

.. list-table::
   :header-rows: 1

   * - test
     - before
     - after
   * - ``test=resets``: a PIVOT_MIN write, a capture command, an EVENTS
       clear, a table write and a table read, each cut off by an AXI reset at
       two points
     - BENCH FAIL, 10 errors (``PIVOT_MIN write cut off ... got 0x41200000,
       expected 0x3f800000``, ``chain 0 is ARMED, expected IDLE``)
     - BENCH PASS
   * - ``scripts/power_up.sh``: every state of 14 reset-controller and
       divider flops, with a response pending, and 400 random power-ups
     - ``POWER-UP FAIL: 554 of 16786 power-up states failed``
     - ``POWER-UP PASS: 16786 power-up states in 402 runs``, 26 s in CI
   * - ``test=resets``: handshake outputs low from core edge 6 of full resets
       taken with a write or read response pending
     - not run on the old RTL
     - BENCH PASS; the mutant ``divider_hold = both_sync`` fails it with 25
       errors
   * - ``scripts/four_state_reset.sh``
     - pass
     - pass (together, core_last, axi_last)

The cut-off table read passes on the old RTL too, because its engine access
has no effect at the ports. It stays as a guard.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - both pins low to ``s_axi_aclk`` held
     - 5 or 6 core edges
     - 5 or 6
   * - full reset released to the first ``s_axi_aclk`` rising edge
     - core edge 4
     - core edge 5
   * - ``core_rst_n`` released to the first sample taken
     - core edge 8
     - core edge 8
   * - sign-off bench, 7 runs
     - 5.6 s
     - 7.2 s
   * - mutants (``signoff run ... --only mutants``), all and control
     - 30/30, 19/20 (``verify-1``)
     - 30/30, 19/20
   * - top coverage, lines and branches (CI run on ``de5beb6``)
     - 100%, 99.9%
     - 100%, 99.87%
   * - top cells at synthesis
     - 71,428 (``layout-13``)
     - 71,359 (``layout-14``), ``axi_regs`` 2,307

The mutant run drew a different set on the changed RTL. Its one survivor in
control logic is ``rtl/ls_control.sv:333``, ``cancel_count_q[2]`` inverted.
It changes nothing at the ports: every cancel reloads the count with 4, and
with bit 2 inverted the count reads 0, 3, 6, 1 instead of 4, 3, 2, 1, so the
window still ends on the fourth cycle. A bench built with the mutant in
either chain gives a ``test=memory`` log equal to the unmutated one, and a
k-induction proof (SymbiYosys, yices) of ``ls_control`` against its mutated
copy, on all 17 outputs, passed for both chains; the same proof failed, as it
must, for bit 0 inverted. The proof ran outside the repository and is not
kept. The command's own equivalence proof does not settle this mutant in its
time, so it stays listed as a survivor. The first draw on the changed RTL
also left ``axi_phase`` stuck at 1 in the hold; the full-reset check above
was added for it and catches it.

A weakness found on the way: ``test=memory`` also passes with the cancel
window at 6 cycles instead of 4, because its cancel sweep does not pin the
window's length, and the interface gives the window only as cycles before
the commit reaches the engine, not from the CONTROL write's handshake edge.

Not run: gate-level simulation, equivalence and the crossing check, which
need the top's layout (``layout-14``). ``regs_at_reset`` adds a path from
about 390 ``axi_clk`` registers into the divider's register and
``reset_ctrl`` on ``core_clk``, and the AXI valid inputs now reach the
settings' clock-gate enables. Both are timed in the layout.
