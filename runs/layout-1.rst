layout-1: the partition to GDS, the top to global routing
=========================================================

The first pass through scan, clock trees and routing on the frozen RTL. The
partition ran ``make chain-final chain-views`` at 295.92 x 60.216 um (after
``route-1``). The top ran stage by stage on the same flow settings while the
partition was still routing: floorplan, placement and clock tree on timing
views written from the partition's clock-tree database, then global routing
and detailed routing on its routed views. The picture in the README is the
flow's final report's placement view of the routed partition, scaled down
with ImageMagick. Both abstracts are the same (only
the header differs), so the top's floorplan is the one that make builds, but
its clock balance used the clock-tree views, whose insertion inside the
partition was 242 ps on average against 290 ps in the routed views. The top's
databases are therefore not the ones that ``make top-final`` gives, and the
next run rebuilds them from the routed views. All runs at 8 threads.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - result (``logs/``, ``reports/``)
     - time
   * - scan
     - 5,260 flops replaced, 8 chains of 657 or 658 flops, stitched after
       global placement
     - in placement
   * - placement
     - 10,533 um2 with SRAMs, 62% of the core
     - 13 min
   * - clock tree
     - 11 SRAM clock pins hung on the register tree, 2,868 hold buffers,
       setup +2.0 ps (placement parasitics)
     - 4 min
   * - global route
     - no overflow after 17 extra iterations, setup -23.6 ps, TNS -297 ps
     - 20 min
   * - detailed route
     - 0 violations after 5 iterations, 0 antenna violations, 259 mm of wire
     - 103 min
   * - final
     - setup -53.4 ps at SS with extracted parasitics, worst path from
       ``scan_en`` (see below); flow's own drop 1.71% of VDD
     - 8 min

Cells at the end (``6_report.log``)::

  Timing Repair Buffer                   6435     514.35
  Sequential cell                        5260    1917.27
  Clock buffer                            619     127.84
  Multi-Input combinational cell        32074    4127.70

The partition has 50,868 cells (7,011 um2) without taps and fill, 53% of
the free core, and 188 SLVT cells (0.37%).

The flow's worst setup path starts at ``scan_en``: the partition's SDC times
the test inputs at the functional cycle in the flow, which only the top's
SDC stopped doing in this session (``036b130``). Sign-off holds ``scan_en``
at 0 in func and its own figures are in ``signoff-1``.

The clock tree reaches the registers at up to 404.5 ps at SS (``6_finish.rpt``,
``report_clock_skew``), over the 350 ps allowed from the top's port before the
top's trunk is even counted. The tree has seven levels of BUFx8 and BUFx12
from the pin at the middle of the inner edge.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - scan
     - 10,233 flops replaced, the divider flop and both synchronizers' first
       stages left out; 15 chains of 653 or 654 flops on ``core_clk`` and one
       of 425 on the AXI clock
     - in placement
   * - placement
     - 17 ports buffered after ``buffer_ports``
     - 15 min
   * - clock tree
     - trunk of 5 BUFx12 from x = 337.8 to 149.1 um along the spine; 2 delay
       buffers ahead of the top's tree (top registers at 471 ps against the
       partitions' 456 ps); 10,375 hold buffers; setup +0.3 ps
     - 25 min
   * - global route
     - no overflow, setup +0.01 ps after repair, 597 more hold buffers
     - 46 min
   * - detailed route
     - started on the partition's routed views, not finished when the pass
       landed
     -

Three faults of the top's clock were found on the trial tree and fixed before
this run (``cts_debug`` sessions, setup at SS with placement parasitics):

.. list-table::
   :header-rows: 1

   * - finding
     - worst setup before
     - fix
     - after
   * - partitions fed by the trunk at 253 ps, top registers at 440 ps and
       the partitions' registers about 230 ps after their pin
     - -370 ps
     - delay buffers ahead of the top's tree until its registers' mean meets
       the partitions' (``flow/top/clock_balance.tcl``)
     - -352 ps
   * - ``scan_en`` to the clock gates' test enables timed at 1 ns in the flow
     - -352 ps
     - setup from the test inputs cut in the flow only
     - -125 ps, then met after repair
   * - the divider flop on a leaf of the core tree put the AXI registers at
       886 ps; moved to the port, they arrived 200 ps before the core
       registers and hold needed -180 ps
     - -378 ps (AXI to core)
     - divider flop clocked at the start of the top's tree
     - met after repair

The hold repair after the top's tree still inserted 10,375 buffers, most of
them on scan paths and on the AXI inputs, whose budget counts from the
``s_axi_aclk`` port. The port leaves the clock mux ahead of the AXI tree and
arrives about 170 ps before the AXI registers, so the inputs' hold needs
that much delay. Driving the port from the AXI tree's leaf level is the fix
for the next run.
