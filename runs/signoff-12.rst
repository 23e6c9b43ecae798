signoff-12: the top of layout-14
================================

``signoff run signoff/etdfe_top.toml -j 3 --record`` on the final database
of ``layout-14``, with the partition of ``signoff-11``, 1 h 26 min. The
pending rows had been set from the repair stage's figures (hold at FF and
slew at SS), and the run found more than they named::

    OPEN  size         1 of 2 items passed, 50 s
    FAIL  electrical   7 of 13 items passed, 1184 s
            fail slew/func/TT: 9 pins over; worst u_engine/u_solver/_7170_/A 0.3233 ns (at most 0.32)
            fail slew/func/FF: 18 pins over; worst u_engine/u_solver/_7170_/A 0.3404 ns (at most 0.32)
            fail slew/func/SS: 4 pins over; worst u_engine/u_solver/_7170_/A 0.3206 ns (at most 0.32) [open: ...]
    FAIL  slack        31 of 36 items passed, 1188 s
            fail hold/func/TT: -0.004127 ns (at least 0), ... to u_engine/u_control/g_chain[0].refit_cycles_q[3]$_SDFF_PP0_/SI; 2 of 20992 endpoints miss
            fail hold/shift/SS: -0.007527 ns (at least 0), scan_in[31] to u_regs/request_address[10]$_SDFF_PN0_/SI; 1 of 20992 endpoints miss
            fail hold/shift/TT: -0.025207 ns (at least 0), scan_in[31] to u_regs/request_address[10]$_SDFF_PN0_/SI; 10 of 20992 endpoints miss
            fail hold/func/FF: -0.022071 ns (at least 0), ... to u_engine/u_control/g_chain[0].refit_cycles_q[0]$_SDFF_PP0_/D; 64 of 20992 endpoints miss [open: ...]
            fail hold/shift/FF: -0.034862 ns (at least 0), scan_in[31] to u_regs/request_address[10]$_SDFF_PN0_/SI; 76 of 20992 endpoints miss [open: ...]
    FAIL  drc          3 of 4 items passed, 4606 s
            fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (318.55, 79.01) in etdfe_top, (89.81, 97.37) in etdfe_top; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL etdfe_top (not signed off): 25 passed; failed: drc, slack, electrical; open: size

The pending rows were then widened to every failing item (hold and slew
in every mode and corner, and the DRC rule), with these figures and causes,
and ``signoff run signoff/etdfe_top.toml -j 6 --record`` was made again on
the same database, 45 minutes. Every item came out as in the first run::

    OPEN  size         1 of 2 items passed, 44 s
    OPEN  electrical   7 of 13 items passed, 433 s
    OPEN  slack        31 of 36 items passed, 435 s
    OPEN  drc          3 of 4 items passed, 2684 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN etdfe_top (not signed off): 25 passed; open: size, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-9`` (``layout-12``, previous RTL)
     - ``signoff-12`` (``layout-14``)
   * - cells, buffers and ties aside
     - 65,715
     - 65,656
   * - setup at SS, func
     - +5.1 ps
     - +5.0 ps
   * - hold, func
     - -9.3 ps at FF, 3 endpoints
     - -22.1 ps at FF (64 endpoints), -4.1 ps at TT (2)
   * - hold, shift
     - met
     - -34.9 ps at FF (76 endpoints), -25.2 ps at TT, -7.5 ps at SS, from
       ``scan_in[31]`` to ``u_regs/request_address[10]``
   * - slew
     - 0 pins over
     - one net's loads, up to 340.4 ps at FF against 320
   * - clock slew at TT
     - 62.2 ps, 7 pins over
     - 48.5 ps, 0 over
   * - port-register skew, AXI group
     - 67.8 ps
     - 63.5 ps
   * - DRC
     - pass
     - 2 markers of V1.S.2
   * - static drop
     - 1.29%
     - 1.29%
   * - power, sustained workload
     - 135.7 mW
     - 135.9 mW
   * - wire, vias
     - 502.4 mm, 810,334
     - 494.7 mm, 818,911

What the misses come from:

- Hold in func. The repair stage's fast round mends hold and then routes
  every net of the top again, which moved 64 engine control paths back
  under the margin (``runs/layout-14.rst``).
- Hold in shift. ``scan_in[31]`` enters the register file's chain at
  ``u_regs/request_address[10]``. In func that register runs on ``axi_clk``
  and the path is mended against it. In shift it runs on ``core_clk``
  through the clock mux, and the register file's clock comes late there (the
  clocks check puts ``u_regs/request_address[6]`` at 407.8 ps at SS in
  shift, against a mean of 315.0 ps for the port registers). No round of
  the repair stage times shift alone.
- Slew. ``net15582`` in ``u_engine/u_solver`` is a BUFx16f driving 80 pins
  over 98 um. Its loads see more slew at TT and FF than at SS, which was not
  traced. In ``make top-repair`` a BUFx24 cleared it at SS on the extracted
  wires, but that stage has not run to its end.
- DRC. The router does not check V1.S.2. The marker at (318.55, 79.01)
  lies beside the ``u_store`` gated clocks where the route of every net kept
  its last three violations until its seventh pass.

The project's own checks on this run's parasitics:

- ``make clock-insertion``: FAIL. core_clk reaches registers at up to
  402.4 ps at SS (369.2 ps in ``signoff-9``), 6,627 pins over 350 ps, the
  latest in the odd columns of ``u_engine/u_solver/u_store``. The partitions'
  SRAM clocks reach 359.0 ps. axi_clk reaches 376.0 ps and the
  ``s_axi_aclk`` port 362.0 ps, within 420. The cause is in
  ``runs/layout-14.rst``.
- ``make flat-timing``: FAIL, with the same misses as the command: func
  hold at FF -22.1 ps (64 endpoints), shift hold at FF -31.1 ps (76) and at
  SS -2.0 ps (1). Setup at SS is +5.0 ps in func.
- ``make utilization`` (pass: top 54.05%, die 58.50%, SLVT 3.08% at the top
  and 1.79% on the die), ``make bus-plan`` (pass after the plan took the
  routed lengths of seven top buses, ``doc/bus_plan.rst``), ``make
  scan-shift-top`` (pass, 32 of 32 chains, 20,753 scan flops), ``make
  top-check`` (pass).

``make top-repair`` was written to mend the first three on the routed
result and has not yet run to its end (``runs/layout-14.rst``).
