signoff-14: the top of layout-16
================================

A run of ``signoff run signoff/etdfe_top.toml --only slack,electrical -j
12`` on the repaired database of ``layout-16`` came first, to key the
pending rows on exactly the items that fail. Every slack and electrical
item passed, and the two rows of hold were left with nothing under them::

    PASS  electrical   13 of 13 items passed, 182 s
    FAIL  slack        36 of 38 items passed, 182 s
            fail pending/hold/func/FF: nothing fails under the pending row etdfe_top:slack:hold/func/FF: remove the row
            fail pending/hold/shift/*: nothing fails under the pending row etdfe_top:slack:hold/shift/*: remove the row
    figures: period_ns=1 setup_slack_ns=0.005543 hold_slack_ns=0.013803

Those rows were taken out. The V1.S.2 row was taken out too: in a window
of 0.35 by 0.22 um around the marker's place, the repaired GDS holds only
the ICGx8DC's own V1 cuts and the power rail's, and no V1 of a routed net,
since the gate moved one site (a listing of the shapes with KLayout's
Python module, not a rule check). The rows
of the own checks were set from ``make flat-timing`` and ``make
clock-insertion`` on that run's parasitics.

The whole run, ``signoff run signoff/etdfe_top.toml -j 12 --record``, took
27 minutes::

    OPEN  size         1 of 2 items passed, 42 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        36 of 36 items passed, 183 s
    PASS  clocks       13 of 13 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 766 s
    PASS  power        3 of 3 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1287 s
    PASS  drc          3 of 3 items passed, 1617 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail etdfe_chain: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL etdfe_top (not signed off): 27 passed; failed: levels; open: size; not applicable: frozen, antenna, rebuilt, faults, record

(lines of the other groups, all PASS, left out). The ``levels`` item
fails because the partition's GDS, rebuilt on this machine in
``layout-16``, has had only a ``--only slack`` run of its own, not a whole
one. The power group gave 5.5 mW, against 135.9 mW in ``signoff-13``,
which is close to this figure plus twice the partition's 65.1 mW in
``runs/signoff.csv``; so the run seems to have counted no power for the two
partitions, for want of their own run, and the IR drop (0.45% on VDD
against 1.29%) with it; the later run below confirms this in its note.

A whole run of the partition, ``signoff run signoff/etdfe_chain.toml -j
12``, followed; its record check passed, its main figures within 2% of
``runs/signoff.csv`` (setup +0.3 ps, hold +12.5 ps, 65.1 mW)::

    SIGNOFF PASS etdfe_chain: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

and then ``signoff run signoff/etdfe_top.toml --only levels``::

    PASS  levels       1 of 1 items passed, 9 s

and ``signoff run signoff/etdfe_top.toml --only power,ir -j 8 --record``,
which counted the partitions this time and renewed the power figure in
``runs/signoff.csv``::

    PASS  power        3 of 3 items passed, 463 s
            note: each etdfe_chain counts with the 65.14 mW of its own run
    PASS  ir           2 of 2 items passed, 655 s
    figures: power_mw=135.83

with IR drop 1.26% on VDD and 1.29% on VSS. So every group of the top's
whole run but ``size`` has now passed on this database, though not in one
run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-13`` (``layout-15``)
     - ``signoff-14`` (``layout-16``)
   * - setup at SS, func
     - +5.0 ps
     - +5.5 ps
   * - hold, func, SS / TT / FF
     - +35.2 / +4.8 / -17.5 ps
     - +33.6 / +22.7 / +13.8 ps
   * - hold, shift, SS / TT / FF
     - -36.9 / -57.0 / -66.1 ps
     - +33.6 / +22.7 / +13.8 ps
   * - slew
     - 0 pins over
     - 0 pins over; worst 298.3 ps at FF against 320
   * - clock slew at TT
     - 48.6 ps
     - 48.6 ps
   * - port-register skew at SS
     - 19.9 ps (core_clk), 63.4 ps (AXI group)
     - 27.2 ps (core_clk), 63.5 ps (AXI group)
   * - DRC
     - 1 marker of V1.S.2
     - pass (116 of 578 windows)
   * - IR drop, power
     - 1.29%, 135.9 mW
     - 1.29% (VSS), 135.8 mW in the run of power and IR alone; 0.45% and
       5.5 mW in the whole run, without the partitions (above)
   * - wire
     - 495.2 mm
     - 495.3 mm

Own checks on the parasitics of the ``--only`` run (same database):

- ``make flat-timing``: PASS. Setup at SS +5.5 ps; hold at SS +31.0 ps
  and at FF +11.2 ps, the same in func and in shift, the worst at FF from
  the partitions' table reads into the engine's accumulators.
- ``make clock-insertion``: FAIL, core_clk up to 369.8 ps at SS, 1,956
  pins over 350 ps (369.9 ps and 754 in ``signoff-13``); partition SRAM
  clocks up to 328.3 ps; axi_clk up to 377.9 ps and ``s_axi_aclk`` 363.9
  ps, within 420.
- ``make scan-shift-top``: 32 of 32 chains shift.
- ``make utilization``: pass, top 54.34%, SLVT 3.08% of the top's cells and
  1.79% of the die's.

``make bus-plan``, ``make handoff`` and ``make handoff-timing`` were not
run on this database.
