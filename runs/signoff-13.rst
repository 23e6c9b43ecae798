signoff-13: the top of layout-15
================================

A run of ``signoff run signoff/etdfe_top.toml --only slack,electrical -j
10`` on the repaired database of ``layout-15`` came first, to key the
pending rows on exactly the items that fail. It found hold/func/FF and
hold/shift at SS, TT and FF failing, and nothing under the slew rows::

    fail hold/func/FF: -0.017514 ns (at least 0), u_engine/u_control/refit_count_q[0]$_SDFF_PP1_/QN to u_engine/u_control/g_chain[0].refit_cycles_q[0]$_SDFF_PP0_/D; 21 of 20992 endpoints miss
    fail hold/shift/SS: -0.036861 ns (at least 0), scan_in[31] to u_regs/request_address[10]$_SDFF_PN0_/SI; 8 of 20992 endpoints miss
    fail hold/shift/TT: -0.057024 ns (at least 0), scan_in[31] to u_regs/request_address[10]$_SDFF_PN0_/SI; 17 of 20992 endpoints miss
    fail hold/shift/FF: -0.066103 ns (at least 0), scan_in[31] to u_regs/request_address[10]$_SDFF_PN0_/SI; 135 of 20992 endpoints miss
    fail pending/slew/*/*: nothing fails under the pending row etdfe_top:electrical:slew/*/*: remove the row

The pending rows were set to those items (``hold/func/FF``,
``hold/shift/*``), the slew rows and the row of hold in func at TT were
taken out, and the V1.S.2 row was taken out too, on the guess that the
route at the two markers had cleared them. ``make flat-timing`` and ``make
clock-insertion`` ran on that run's parasitics.

The whole run, ``signoff run signoff/etdfe_top.toml -j 8 --record``, took
46 minutes::

    OPEN  size         1 of 2 items passed, 55 s
    PASS  electrical   13 of 13 items passed, 229 s
    OPEN  slack        32 of 36 items passed, 239 s
    FAIL  drc          3 of 4 items passed, 2369 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (318.55, 79.01) in etdfe_top; stock blocks have none
    SIGNOFF FAIL etdfe_top (not signed off): 26 passed; failed: drc; open: size, slack

The marker at (89.81, 97.37) is gone; the one at (318.55, 79.01) stayed
although the four clock nets with a V1 cut within 0.2 um of it were routed
again, so it belongs to a net that the stage did not touch. The row was put
back with this figure and the run made again, ``signoff run
signoff/etdfe_top.toml -j 12 --record``, 25 minutes, with every figure as
in the first::

    OPEN  size         1 of 2 items passed, 53 s
    OPEN  slack        32 of 36 items passed, 205 s
    OPEN  drc          3 of 4 items passed, 1500 s
    SIGNOFF OPEN etdfe_top (not signed off): 26 passed; open: size, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-12`` (``layout-14``)
     - ``signoff-13`` (``layout-15``)
   * - setup at SS, func
     - +5.0 ps
     - +5.0 ps
   * - hold, func
     - -22.1 ps at FF (64 endpoints), -4.1 ps at TT (2)
     - -17.5 ps at FF (21 endpoints); +4.8 ps at TT, +35.2 ps at SS
   * - hold, shift
     - -34.9 / -25.2 / -7.5 ps at FF / TT / SS
     - -66.1 / -57.0 / -36.9 ps at FF / TT / SS (135, 17 and 8 endpoints)
   * - slew
     - up to 340.4 ps against 320 (one net)
     - 0 pins over
   * - clock slew at TT
     - 48.5 ps
     - 48.6 ps
   * - port-register skew
     - 27.2 ps (core_clk), 63.5 ps (AXI group)
     - 19.9 ps (core_clk), 63.4 ps (AXI group)
   * - DRC
     - 2 markers of V1.S.2
     - 1 marker of V1.S.2
   * - IR drop, power
     - 1.29%, 135.9 mW
     - 1.29%, 135.9 mW
   * - wire, vias
     - 494.7 mm, 818,911
     - 495.2 mm, 824,035

Own checks on the parasitics of the ``--only`` run (same database):

- ``make clock-insertion``: FAIL, core_clk up to 369.9 ps at SS, 754 pins
  over 350 ps (402.4 ps and 6,627 in ``signoff-12``); partition SRAM clocks
  up to 327.0 ps; axi_clk up to 376.7 ps and ``s_axi_aclk`` 362.6 ps, within
  420.
- ``make flat-timing``: FAIL, hold in func at FF -17.5 ps (21 endpoints), in
  shift at SS -43.6 ps (8) and at FF -69.9 ps (135). The shift misses run
  into the register file, from ``scan_in[31]`` and from the core reset
  synchronizer to its configuration registers.
- ``make scan-shift-top``: 32 of 32 chains shift.
- ``make utilization``: pass, top 54.34%, SLVT 3.09% of the top's cells and
  1.80% of the die's.
- ``make bus-plan``: pass, 24 buses over 60 um, all in the plan.

``make handoff`` and ``make handoff-timing`` were not run on this database.
