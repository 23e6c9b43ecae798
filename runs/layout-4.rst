layout-4: the partition with its reset budget moved and the repair stage
=========================================================================

``make chain-final`` at 8 threads, from synthesis, with three changes
against ``layout-3``:

- the reset budget: 400 ps outside the partition and 600 inside, because
  the reset paths into the capture unit's clock gates missed by 54.6 ps in
  ``signoff-2``, and at the top's global route the reset register reached
  the partitions' pins with 150 and 207 ps to spare;
- the scan chains keep their last leaf last when they are stitched again
  after the tree (``flow/scripts/post_cts.tcl``);
- the repair stage after routing (``flow/scripts/eco.tcl``, ``eco-1``).

It ran beside the top's detailed routing and sign-off, so its times are
longer than on an idle machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis, floorplan, placement
     - as in ``layout-3``
     - 2 min, 5 min
   * - clock tree
     - 3,561 hold buffers; the scan re-stitch as in ``layout-3`` but with
       each chain's last leaf last
     - 2 min
   * - global route, first try
     - 10 tracks of overflow over the SRAM row after 50 extra iterations;
       the incremental route after repair then stopped (GRT-0116)
     - 14 min
   * - global route
     - with ``flow/chain/grt_layers.tcl`` (0.15 on M4 to M7): no overflow,
       330 mm; setup -8.5 ps from ``obs_q[4]``, 684 more hold buffers
     - 14 min
   * - detailed route
     - 0 violations after 8 iterations (14,159 after the first), 256 mm,
       458,211 vias, 17.9 GB at peak
     - 43 min
   * - repair after routing
     - 260 cells added (214 hold buffers), 40 resized, 3 drivers sized up
       for slew; 574 nets routed again, 0 violations after 5 iterations;
       the router changed the wires of 157 of the 50,471 other nets
     - 26 min

The first global route without the layer setting had a scan output path
of -84.7 ps: the chain ended on the last leaf that it first reached, 300 um
from ``scan_out[0]``. Keeping the last flop's leaf last took that path off.

Timing with extracted parasitics, the flow's constraints (``scan_en`` free),
before and after the repair:

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - repaired
   * - setup at SS
     - -20.8 ps, TNS -320.3 ps, 27 endpoints
     - -3.3 ps, TNS -6.3 ps, 4 endpoints
   * - hold at SS and FF
     - +31.7 ps, +6.7 ps
     - +37.2 ps, +13.8 ps
   * - pins over the slew limit
     - 50
     - 0

The tool's own lines::

    Before repair, slow: setup worst slack -20.8 ps TNS -320.3 ps, hold worst slack 31.7 ps TNS 0.0 ps
    Sizing round 1: 3 nets over the slew limit, 3 drivers sized up
    Repair: 260 cells added, 40 resized, 0 moved, 0 removed
    After repair, slow: setup worst slack -3.3 ps TNS -6.3 ps, hold worst slack 37.2 ps TNS 0.0 ps
    After repair: pins over the slew limit 0, over the capacitance limit 0

The four endpoints left are a capture clock gate's enable (-3.3 ps) and
three observation input registers (-2.2 ps at most). The worst path before
the repair came from ``obs_q[4]``, no longer from ``rst_n``.

``make scan-shift-chain`` on the final netlist shifts all 8 chains (34 s).
The views were written, and the partition's sign-off run is ``signoff-4``.
The top has not been built on these views yet.
