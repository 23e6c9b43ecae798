layout-5: the top on the partition of layout-4, and a sign-off run cut short
===========================================================================

``make top-final`` at 8 threads, from synthesis of the engine RTL before
commit ``41a0c92``, on the views of the partition of ``layout-4``. Against
``layout-3`` it had two changes:

- the partition grid's halo at 0.5 um, so that the spine's M5 straps reach
  the row next to ``u_chain1`` (the 8.84% drop of ``signoff-3``);
- ``flow/top/clock_balance.tcl`` takes the tree builder's delay buffers off
  the clock mux's test input (the -500.6 ps of shift hold in ``signoff-3``).

The routed database and every log of this run were lost with the build
machine before this record was written. The figures below were read from
the logs while the run went on and are all that is left of it. No report
lines can be quoted, and nothing here can be checked again.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - detailed route
     - 0 violations, 514 mm, 838,095 vias, 28.9 GB at peak, 3 h 4 min
   * - own checks
     - ``make utilization`` passes (top SLVT 2.51%, 178,046 cells of both
       levels); ``make scan-shift-top`` shifts all 32 chains (84 s)

The repair stage after routing (``eco-2``) did not run in full, so the
sign-off figures below are those of the routed database.

Sign-off
--------

``signoff run`` on the top was started with every check and had not
finished when the machine went. These checks had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, grid, structure, design, parasitics, corners,
       crossings, equivalence, LVS, macros, RTL (6 of 6), exceptions,
       constrained
     - pass
   * - size
     - open, 65,778 cells against 24,000 (the engine, as in ``signoff-3``)
   * - electrical
     - open, 8 pins over the slew limit, the worst
       ``clkbuf_leaf_6_core_clk_regs/A`` at 0.3605 ns at SS
   * - slack, func
     - setup -28.4 ps at SS (23 endpoints, the solver into
       ``u_reciprocal``); hold -70.0 ps at SS (1 endpoint, ``scan_in[31]``
       into ``u_regs``), -31.3 ps at TT, -14.2 ps at FF (34 endpoints);
       output hold -2.3 ps at FF at ``s_axi_rvalid``
   * - slack, shift
     - hold -66.5 ps at SS (1 endpoint) and -39.3 ps at FF (37 endpoints)
   * - clocks
     - open, slew 84.8 ps at TT at 66 pins against 60; port-register skew
       58.1 ps

Drop, DRC, gate simulation, power, the bench, mutants, coverage, levels
and the record had not ended, and nothing is known of them from this run.

What it decided
---------------

The clock mux change worked: shift hold at SS went from -500.6 ps at 440
endpoints (``signoff-3``) to -66.5 ps at one endpoint. The misses left at
the top are those that the repair stage after routing is meant to take
(hold at the AXI inputs and at ``scan_in[31]``, the 8 slew pins), the
solver's setup paths, and the clock slew and insertion, which need the
trees themselves to change. Whether the 0.5 um halo brings the drop within
2.5% is not known, because the drop check had not ended.

The die picture in the README is the one made from this run.
