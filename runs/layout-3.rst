layout-3: shallower clock trees and scan chains in leaf order
==============================================================

Both levels were rebuilt from a clean build folder with the clock tree
changes that ``clock-1`` proposed, at 8 threads. The partition went through
``make chain-final chain-views`` to GDS and views, and the top was started
on those views with ``make top-final``. Before the top's run, its tree stage
was tried four times on a copy of the top placed on views written from the
partition's clock-tree database (6 threads). Those trials are not what make
builds, and their figures only compare settings.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage
     - result (``logs/``, ``reports/``)
     - time
   * - synthesis, floorplan, placement
     - as in ``layout-1``, 8 chains of 657 or 658 flops
     - 2 min, 8 min
   * - clock tree
     - builder's extra root removed, 5 leaves and 2 branches split, six SRAM
       clock buffers, chains stitched again in leaf order (30 to 77 clock
       nets a chain, 41 scan buffers left without loads removed); setup
       +0.11 ps, 3,747 hold buffers at a 15 ps margin
     - 3 min
   * - global route
     - no overflow after 32 extra iterations, 344 mm; setup +0.09 ps, hold
       +7.0 ps after repair, 17 more hold buffers
     - 15 min
   * - detailed route
     - 0 violations after 8 iterations (16,294 after the first), 264 mm,
       17.6 GB at peak
     - 53 min
   * - final
     - setup -36.7 ps at SS (29 endpoints, TNS -473 ps, from ``rst_n`` to a
       capture clock gate's enable), 74 pins over the slew limit, 1 hold
       miss; flow's own drop 1.74%
     - 4 min

.. image:: ../doc/images/etdfe_chain_final.png
   :alt: the routed partition, cells only

The routed partition has 50,557 cells without taps and fill, 0.78% of them
SLVT. Its timing views give a clock tree path of 131.6 to 226.8 ps at SS
(``layout-1``: 210.6 to 369.1 ps), 104.5 to 194.7 ps at TT and 91.0 to
180.3 ps at FF. ``make scan-shift-chain`` on the routed netlist shifts all 8
chains, stitched again in leaf order, with their expected inversion parity
(45 s).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis, floorplan, placement
     - as in ``layout-2``
     - 3 min, 8 min
   * - clock tree
     - both extra roots removed, 38 leaves and 2 branches split, the 16
       top chains stitched again in leaf order (96 scan buffers removed);
       trunk of two SLVT BUFx16f; partition registers at 305 ps, top
       registers at 318 ps with no delay buffer (one would have
       overshot); AXI registers at 334 ps, the ``s_axi_aclk`` port from
       310 to 335 ps after one delay buffer; setup met, 2,314 hold buffers
     - 9 min
   * - global route
     - layer setting of ``flow/top/grt_layers.tcl``; no overflow after 11
       extra iterations, 649 mm; setup +0.004 ps, hold +10.0 ps after
       repair, 90 more hold buffers
     - 17 min
   * - detailed route
     - 26,124 violations after the first iteration, 4,746 after the
       second, 3,525, 371, 62, 11, 9, 9 and 0 after the ninth; 512 mm,
       834,473 vias, 29.5 GB at peak (``layout-2``: 29,147 in 85 min and
       5,832 in 127 min)
     - 3 h 34 min
   * - final
     - fill, the flow's final report and the merged GDS
     - 5 min

.. image:: ../doc/images/etdfe_top_final.png
   :alt: the routed die, with the partition's picture in both copies

The first detailed route of the top was stopped in its fifth iteration.
``make top-final`` later ran it again from the saved global route database
at the same 8 threads, and it went through the same violation counts to
zero.

At global route the top's own cells number 76,706 (10,882 um2, 53.3% of its
core outside the partitions), against 87,177 and 56.9% in ``layout-2``. The
die holds 177,820 cells at 58.4%, and SLVT cells are 2.30% of the top's and
1.44% of the die's (``scripts/utilization.py`` on ``grt.odb``). The top's
scan shift simulation on a netlist written from ``grt.odb``, with the routed
partition's netlist, shifts all 32 chains at the top's ports (20,753 scan
flops, 698 cycles, 173 s).

What the tree stage needed
--------------------------

The settings of ``clock-1`` (SLVT buffers, leaves of 40 sinks within 30 um,
gates clustered alike) went in first with the leaf split and the SRAM pair
buffers. Global routing then stopped twice:

.. list-table::
   :header-rows: 1

   * - try
     - what happened
     - fix
   * - 1
     - 7 overflows left in four global routing cells at the mouths of the
       SRAM row's pin channels after 30 extra iterations (GRT-0116)
     - 50 extra iterations, and the router goes on with what remains; the
       next try cleared it at iteration 32
   * - 2
     - hold at -94 ps after global routing, 1,025 more hold buffers, and
       detailed placement could not place 12 of them (DPL-0036)
     - see below

At global route parasitics about 350 sinks arrived at 300 to 353 ps against
180 to 260 ps for the rest. They hung on ``clkbuf_3_5_0``, a branch buffer
that legalization had put in an SRAM pin channel at (193.0, 23.8) um, whose
13 loads lay 20 to 35 um west of it and 70 to 100 um east of it::

  clkbuf_3_5_0_core_clk_regs/Y   13 loads   82.1 fF
  clkbuf_leaf_77_core_clk_regs/Y 40 loads  134.3 ps   (wire and cell)

``post_cts.tcl`` now also splits a branch where its loads leave a gap wider
than 45 um, and the split put that branch's east half on a buffer of its
own. That alone raised the hold buffers after the tree from 2,705 to 5,677,
most of them on scan inputs. The chains had been stitched by location
before the tree, so neighbours on a chain often sat on different leaves, and
every such hop paid for the skew between them. Stitching each chain again
so that the flops of one leaf follow each other brought the count to 3,747,
and global routing then needed only 17 more.

Top trials on clock-tree views
------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers after the tree
     - tree stage
   * - ``layout-2``
     - stock tree, routed views
     - 3,451 (and 2,306 at global route)
     - 59 min
   * - 1
     - SLVT tree, clusters of 40 in 30 um, leaf split, two-buffer trunk
     - 10,598
     - 13 min
   * - 3
     - flow-only hold cuts on the AXI ports and from ``core_clk`` to
       ``axi_clk``, no overshooting balance buffer
     - 9,375
     -
   * - 4
     - branch split and chains in leaf order
     - 2,160 (and 302 at global route)
     - 7 min

In trial 1, 8,600 of the hold buffers sat on scan inputs. A fast-corner-only
session on that database showed how the flow over-repairs paths into
``axi_clk``: 15 hold buffers on ``scan_in[31]`` to an AXI register left
+129.7 ps of hold, because the two-corner session gives the AXI clock the
slow corner's latency up to the divider. The balance script had also added
a 65 ps delay buffer where the top's registers were 21 ps early, which
trial 3 no longer does.

In trial 4 the top's core registers arrive at 35 to 443 ps, 357 ps on
average, and the registers on ``axi_clk`` 298 to 418 ps behind a source
latency of 143 to 167 ps (SS, placement parasitics with the clock wires on
M5). Most registers behind clock gates pass the builder's gate tree, the
gate and two levels of its own, and the builder adds delay buffers to the
free registers to match them, so the top's tree is about 360 ps deep while
the partition's is 227 ps.

Global routing of trial 4, stock layer setting against
``flow/top/grt_layers.tcl`` (thousands of units of demand in the spine and
the east column):

.. list-table::
   :header-rows: 1

   * - layer
     - stock (0.25 on every layer)
     - M2 0.5, M3 0.4, M4 0.25, M5 to M7 0.15
   * - M2
     - 275
     - 209
   * - M3
     - 299
     - 266
   * - M4
     - 182
     - 223
   * - M5
     - 81
     - 113
   * - M6
     - 36
     - 61
   * - M7
     - 22
     - 31
   * - extra iterations to clear overflow
     - 26
     - 17
   * - wire
     - 651 mm
     - 659 mm

The partitions' abstracts block M1 to M7, and M6 and M7 above the spine
were a tenth used, so a partition confined to M5 would not relieve the top.
Its crowding is M2 and M3 at the pins, which the layer setting addresses.
The setting went into the top's configuration; its effect on detailed
routing is not measured yet.

Not checked
-----------

The trials' detailed routing was not run, because the partition's routing
and the top's own run needed the memory. The branch split and the leaf
order were not tried separately at the top. Hold at FF with the fast corner
alone was read only on trial 1.
