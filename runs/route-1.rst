route-1: first global route of the partition, stopped on overflow
=================================================================

``make chain-grt`` on the partition with scan stitched and the clock tree
built (``make chain-cts``), at the old outline of 295.92 x 53.93 um. The run
was stopped after the router's first 30 extra iterations and 18 of the
second 30 had not removed the overflow, so no detailed routing started.

Before it, two runs of the flow stopped in the scan stitch and were fixed:
the stitch ran after the first global placement, which the flow skips when
every pin is placed, so the flops had no location and the chains were
ordered by instance number. It now runs after global placement. Its direct
database edits then left the placement parasitics stale (``EST-0104`` in
the port buffering that follows), so the parasitics are estimated again
between the two.

Clock tree and hold repair (``4_1_cts.log``)::

  Clock pins held out of the tree: 11 of SRAMs, 0 of partitions
  u_capture_buffer/u_macro/clk on clknet_leaf_191_core_clk_regs, 4.3 um from its driver
      final |       0 |    5712 |            0 |    +3.9% |  15.000 |   0.000 | ...
  [INFO RSZ-0032] Inserted 5712 hold buffers.

Setup after the tree was +2.9 ps with placement parasitics. Of the 5,266
hold buffers that drive a pin directly, 3,460 drive a scan input (SI) and
1,305 drive a further hold buffer, so most of them serve the scan paths,
whose only logic is the wire from one flop to the next.

Global route (``5_1_grt.log``, ``congestion-25.rpt``)::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_core_clk_regs

After 25 iterations 838 grid cells overflowed, by 1,356 tracks in all, and
1,302 of those tracks lay between x = 180 and 200 um, over the whole height.
That is the west end of the SRAM row. The row is 42 um high in a 51.6 um
core, so the logic above it and every east-west wire into its pin channels
share a strip of about 8 um, and over the SRAMs only M6 runs east-west. The
overflowing cells name the table read and write data (``set0_data``,
``set1_data``, ``table_wdata``) and the capture clock branches.

Fix for the next run. The partition is made 60.216 um high (the top's spine
goes from 59 to 46 um), which makes the strip 15 um and the core 62% full
with the scan flops. The hold margin of the partition goes from 15 to 8 ps,
which still covers the 4 to 6 ps by which hold inside a block reads worse in
flat timing, and the top's from 15 to 10 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - next run
   * - partition outline (um)
     - 295.92 x 53.93
     - 295.92 x 60.22
   * - strip above the SRAM row (um)
     - 8
     - 15
   * - core utilization after placement
     - 70%
     - see ``signoff-1``
   * - hold buffers after the tree
     - 5,712
     - see ``signoff-1``
   * - overflowing tracks
     - 1,356 after 25 iterations
     - see ``signoff-1``
