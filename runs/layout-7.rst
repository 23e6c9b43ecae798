layout-7: the top on the partition of layout-6, judged at global route
=====================================================================

``make top-final`` at 8 threads from a clean build folder, at commit
``2d92b04``, on the views of ``layout-6``. Against ``layout-5`` the top has
the engine RTL of commits ``41a0c92`` and ``91e8f09`` and the repair after
routing in two rounds of one corner (``eco-2``), used here for the first
time in a full build. The clock tree changes of ``clock-2`` came later and
are not in this run.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 71,428 cells, 9,424 um2 (71,463 in ``layout-1``)
     - 2 min
   * - floorplan, placement
     - 45,905 um2 of cells and blocks in the placer's count
     - 1 min, 5 min
   * - clock tree
     - 97 setup buffers, 1,434 hold buffers; the trunk of 2 buffers from
       x 337.8 to 149.1 um on the spine
     - 7 min
   * - global route
     - no overflow on any layer, 634.0 mm, 75,203 nets; setup +0.15 ps
       after the stage's repair (41 buffers, 301 cells resized), hold
       +10.0 ps with 169 more hold buffers
     - 9 min
   * - detailed route
     - 0 violations after 6 iterations (25,051 after the first), 502.8 mm,
       810,909 vias, 29.4 GB at peak
     - 2 h 18 min

The clock balance at the tree stage, with placement parasitics at SS::

    Clock trunk: 2 buffers from x 337.8 to 149.1 um at y 84.5 um
    Clock balance: partition registers at 302 ps, top registers at 309 ps after 0 delay buffers
    Clock balance: registers on axi_clk from 328 to 328 ps after 0 delay buffers, core registers at 331 ps
    Clock balance: s_axi_aclk port from 305 to 330 ps after 1 delay buffers, registers on axi_clk at 328 ps
    Clock balance: 19 delay buffers taken off the clock mux's test input, now on delaynet_47_core_clk, 2 ps from the wanted 139 ps

Global routing, the congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              352321        198705           56.40%             0 /  0 /  0
    M3              541762        253169           46.73%             0 /  0 /  0
    M4              550273        208847           37.95%             0 /  0 /  0
    M5              569887        110987           19.48%             0 /  0 /  0
    M6              397423         64589           16.25%             0 /  0 /  0
    M7              404716         34088            8.42%             0 /  0 /  0
    Total          2816382        870385           30.90%             0 /  0 /  0

With no overflow and setup met in the flow's timing at global route, the
detailed route was started. It ran alone on the machine for its first hour
and beside two partition trials (``eco-3``) and the landing checks after
that, and took 2 h 18 min against 3 h 4 min in ``layout-5``.

The repair after routing then started its slow round on the routed
database, timed with one corner loaded and the AXI hold cuts lifted::

    Before repair, slow: setup worst slack -15.7 ps TNS -103.3 ps, hold worst slack -63.3 ps TNS -67.6 ps
    Before repair: endpoints failing setup 15, hold 7
    Before repair: pins over the slew limit 4, over the capacitance limit 0
    [INFO RSZ-0032] Inserted 24 hold buffers.
    Repair: 36 cells added, 18 resized, 0 moved, 0 removed
    Repair: 112 nets to route again, 2 of them clock nets

Against ``layout-5`` (routed, sign-off's timing, -28.4 ps at 23 endpoints
and -70.0 ps of hold at SS) the routed top starts closer, but the two
timings are not the same check, so only sign-off on this build can compare
them.

The slow round's routing of the repaired nets, the fast round, the final
stage and sign-off of this build had not ended when this record was
written, so no sign-off figure of it exists yet.
