layout-6: the partition with 350 ps of the reset cycle outside
===============================================================

``make chain-views`` at 8 threads from a clean build folder, at commit
``2d92b04``. Against ``layout-4`` the partition has two changes, both from
commit ``9a466db``: the reset budget outside the partition is 350 ps in place
of 400, because the last misses of ``signoff-4`` were ``rst_n`` into the
capture unit's clock gates and the top met that pin with 165 ps to spare,
and ``table_read`` checks its latency from the first reset (an assertion
flag only, which changes the netlist's numbering). The build machine had
nothing else of the design running for the first hour, so the stage times
are those of an idle machine.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 45,685 cells, 10,152 um2
     - 1.5 min
   * - floorplan, placement
     - 62% in the placer's count; setup -20.7 ps after placement
     - 1 min, 4 min
   * - clock tree
     - 3,677 hold buffers
     - 2 min
   * - global route
     - no overflow, 328.8 mm; setup -4.5 ps after its repair, 526 more
       hold buffers
     - 5 min
   * - detailed route
     - 0 violations after 8 iterations (14,314 after the first), 254.0 mm,
       456,074 vias, 17.9 GB at peak
     - 47 min
   * - repair after routing
     - 330 cells added (282 hold buffers), 10 resized; 656 nets routed
       again, 0 violations; the router changed the wires of 149 of the
       50,393 other nets
     - 30 min
   * - final, views
     - GDS and the three corner views
     - 5 min

The repair, with the flow's constraints (``scan_en`` free)::

    Before repair, slow: setup worst slack -12.3 ps TNS -101.3 ps, hold worst slack 32.0 ps TNS 0.0 ps
    Before repair, fast: setup worst slack 92.6 ps TNS 0.0 ps, hold worst slack 5.7 ps TNS 0.0 ps
    Before repair: pins over the slew limit 18, over the capacitance limit 0
    After repair, slow: setup worst slack -15.0 ps TNS -147.5 ps, hold worst slack 39.1 ps TNS 0.0 ps
    After repair, fast: setup worst slack 93.3 ps TNS 0.0 ps, hold worst slack 10.1 ps TNS 0.0 ps
    After repair: pins over the slew limit 0, over the capacitance limit 0

The flow's worst paths after the repair start at ``scan_en``, which
sign-off holds at 0 in the functional mode. So the repair worked on paths
that sign-off does not time and left setup slightly worse than before it.
What sign-off found on the same database is in ``signoff-6``, and the
change to the repair that followed is ``eco-3``.

``make scan-shift-chain`` on the final netlist shifts all 8 chains of 657
or 658 flops (29 s).

.. image:: ../doc/images/etdfe_chain_layout6.png
   :alt: the routed partition of layout-6, cells only

The routed partition, cells only, from the flow's final picture: the SRAM
row along the inner (south) edge at the east end, the I/Q delay memory in
the west third, and the ports on the east edge and along the inner edge.
