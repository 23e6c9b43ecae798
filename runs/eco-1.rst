eco-1: repair after routing, on a copy of the routed partition
==============================================================

``flow/scripts/eco.tcl`` repairs a routed database with extracted
parasitics. Each step runs in an OpenROAD session of its own: extraction,
repair and legalization, detailed routing of the changed nets, extraction
again and the report. Cells that the repair leaves alone are locked while
new and resized cells are legalized, and only nets whose pins changed, or
whose cells are new, resized or moved, lose their wires. It was run at 4
threads on a copy of the routed partition of ``layout-3`` (commit
``c041125``), with the flow's constraints, in which ``scan_en`` is free.

.. list-table::
   :header-rows: 1

   * - figure (SS unless named, flow's constraints)
     - routed, ``layout-3``
     - after the repair
   * - setup
     - -54.4 ps, TNS -1,334 ps, 92 endpoints
     - -59.2 ps, TNS -1,128 ps, 50 endpoints
   * - hold at SS and FF
     - +30.9 ps, +10.1 ps
     - +31.1 ps, +10.6 ps
   * - pins over the slew limit
     - 79
     - 33
   * - cells
     - 
     - 307 added (260 hold buffers), 14 resized, 15 removed
   * - nets routed again
     - 
     - 626, none of them clock nets, 96 of them inside one gcell
   * - detailed routing
     - 
     - 0 violations, 33 min, 15.4 GB at peak; 177 of the 50,752 other nets
       got new wires from the router

The tool's own lines::

    [INFO RSZ-0038] Inserted 47 buffers in 50 nets.
    [INFO RSZ-0059] Removed 15 buffers.
    [INFO RSZ-0032] Inserted 260 hold buffers.
    Repair: 307 cells added, 14 resized, 0 moved, 15 removed
    [INFO DRT-0199]   Number of violations = 0.
    After repair, slow: setup worst slack -59.2 ps TNS -1128.1 ps, hold worst slack 31.1 ps TNS 0.0 ps
    After repair: pins over the slew limit 33, over the capacitance limit 0

The repair took the scan enables beside the SRAM row off the list, but two
groups of pins stayed over the limit. Fourteen were new: setup repair had
removed 15 buffers from the reset's fanout into the capture unit, which
looked fine with placement estimates and gave up to 340 ps once the new
wires were extracted. Nineteen were the loads of one INVx1 in the Farrow
filter that drives 18 pins at 321 ps, which ``repair_design`` passed over
before and after. The worst setup paths are still the reset's paths into
the capture unit's clock gates, which the repair cannot shorten.

Changes that followed:

- setup repair keeps its buffers (``-skip_buffer_removal``), and
  ``repair_design`` runs again after it;
- nets over the limit, as extracted before the repair and as estimated after
  it, get their driver one size up, in up to three rounds;
- the partition's reset budget moved 100 ps inside (400 ps outside, 600
  inside). At the top's global route (``layout-3``) the reset register
  reaches the partitions' pins with 150 and 207 ps to spare;
- the stage is wired into make for the partition (``make chain-eco``,
  read by ``chain-final``). The top's final stage still reads its routed
  database, because the stage has not been run on the top.

The repair step of the changed script was run once more on the same copy
with the new reset budget: 300 cells added, 32 resized, 6 nets sized up in
one round, and no net over the limit by placement estimates after it. With
the new budget the worst setup paths before the repair are the scan
enables (-15.0 ps), which sign-off holds constant in the functional mode.
That trial was not routed, so it has no extracted figures. The partition's
next layout run is the first one through the whole stage.
