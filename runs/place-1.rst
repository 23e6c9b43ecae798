place-1: both levels placed at 1.0 GHz
======================================

``make chain-place``, ``make chain-views``, ``make top-place``, then
``make chain-timing`` and ``make top-timing`` (setup at SS, placement
parasitics from the platform's wire model, ideal clocks, 30 ps setup
uncertainty, 5% derates, scan ports present but chains not stitched), with the
RTL of the refit change under way (``bench-2``). Both levels are within the
-50 ps allowed at this stage.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - cells by threshold
   * - ``etdfe_chain``
     - 295.92 x 53.93
     - 67% of its core (cells, taps and SRAMs)
     - -11.5
     - -11.5
     - 1
     - LVT 30,431, RVT 17,622, SLVT 15
   * - ``etdfe_top``
     - 338.04 x 169.02 (2:1)
     - 52.6% of its core by the die rule (cells of both levels at
       synthesis and the 20 SRAMs)
     - -45.6
     - -1038.1
     - 62
     - LVT 35,981, RVT 37,962, SLVT 0

Worst paths (``timing_slow.log``)::

  etdfe_chain
  u_farrow_delay/u_channel_envelope/c3[17]$_DFF_P_/D  962.01  973.49  -11.49 (VIOLATED)
  etdfe_top
  u_engine/u_solver/g_lane[1].u_add/operand_q[21]$_DFF_P_/D  961.85 1007.48  -45.62 (VIOLATED)
  u_engine/u_solver/g_lane[0].u_add/operand_q[21]$_DFF_P_/D  961.56 1000.50  -38.94 (VIOLATED)

Diagnosis. In the partition one Farrow endpoint, the envelope channel's C3
term (a Catmull-Rom combination followed by the first Booth row), misses by
11 ps; the rest has margin. At the top the misses sit in the solver's adder
operand registers, fed by the multiplier's last stage through the
normalization select, and in the point unit's row-start adders. These are
the paths the engine's own unit timing had already shown within 30 ps of the
edge. Both are left for repair after the clock tree, which gains from real
clock arrivals, and for the engine's area work, which will shorten them.

The die follows from the first synthesis: 2 x 6,110 um2 of partition cells,
9,394 um2 of the top's cells and 7,874 um2 of SRAMs at 53% give a 55,640 um2
core, so 338.04 x 169.02 um for a 2:1 die, against the plan's 240 x 120. The
partition then gets the top's width less a 40 um east column, and its height
follows at the partition's own density.

Not checked at this stage: hold (no tree), clock insertion, congestion
(global routing not run), IR drop.
