Runs
====

One row per run that decided something. Slack at SS in ps; hold, overflow
and DRC are blank where the stage does not produce them. The record of each
run is the ``.rst`` file of its name.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - outcome
   * - ``synth-1``
     - synthesis, both levels
     -
     -
     -
     -
     -
     - partition 44,966 cells, top 73,578 cells
     - top three times its size limit; LANES kept at 1
   * - ``bench-1``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - 6 of 9 items; observation pairing fixed in the specification
   * - ``bench-2``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - 8 of 9 items; refit 2325 cycles, then 2284 after the engine change,
       9 of 9
   * - ``mutants-1``
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - top 26/30 and 16/20, partition 27/30 and 17/20, both pass
   * - ``place-1``
     - detailed placement, both levels
     - chain -11.5, top -20.7
     - chain -11.5, top -424.4
     -
     -
     -
     - top die 338.04 x 169.02 um, 52.6%
     - both within -50 ps
   * - ``route-1``
     - global route of the partition at 53.93 um height
     -
     -
     -
     - 1,356 tracks after 25 iterations
     -
     - partition 70% of its core
     - stopped; partition made 60.22 um high
   * - ``verify-1``
     - RTL coverage and mutants
     -
     -
     -
     -
     -
     -
     - coverage 100%/99.9% (top), 100%/100% (partition); mutants 30/30,
       19/20 and 29/30, 20/20
   * - ``layout-1``
     - partition to GDS, top to global route
     - partition -53.4 (flow, from ``scan_en``); top +0.0 at global route
     - partition -2,346
     - repaired in the flow
     - 0 at both levels
     - partition 0 (router)
     - partition 50,868 cells, 53% of its free core
     - partition routed clean; top not detail-routed in the session
   * - ``signoff-1``
     - ``signoff run`` on the partition
     - -34.4 (SS, func)
     - -480
     - -14.8 (FF)
     -
     - pass (42 of 210 windows)
     - 7,011 um2 of cells, 17,053 um2 core
     - equivalence, LVS, DRC, gate simulation pass; slack, slew, skew and
       drop open

   * - ``layout-2``
     - top to global route on the routed partition's views, detailed
       route started
     - top +0.09 (flow, global route)
     -
     - flow's hold figures on the AXI clocks not sign-off's
     - 0 (top)
     -
     - 3,451 + 2,306 hold buffers (10,375 + 597 in ``layout-1``)
     - AXI tree balanced against the core tree; insertion about 550 ps
   * - ``clock-1``
     - clock tree of the partition, placement copies; trunk in memory
     -
     -
     -
     -
     -
     - 348 clock cells against 842
     - partition tree 178 to 234 ps, 0 skew and slew misses (global-route
       parasitics); trunk 129 ps with two SLVT BUFx16f
   * - ``layout-3``
     - both levels to GDS with the new trees
     - partition -36.7 (flow, from ``rst_n``); top +0.004 at global route
     - partition -473
     - top +10.0 at global route
     - 0 at both levels
     - 0 at both levels (router)
     - partition 50,557 cells; top 76,706 cells (87,177 in ``layout-2``),
       2,314 + 90 hold buffers
     - partition tree 131.6 to 226.8 ps; top's tree stage 9 min (59),
       its detailed route 3 h 34 min
   * - ``signoff-2``
     - ``signoff run`` on the partition of ``layout-3``
     - -54.6 (SS, func)
     - -844
     - +9.8 (FF)
     -
     - pass
     - 6,982 um2 of cells, 17,053 um2 core
     - hold, output setup, clock slew, capacitance and drop now pass;
       setup from ``rst_n``, port skew (53.1 ps) and slew (74 pins) open
   * - ``eco-1``
     - repair after routing on a copy of the routed partition
     - -59.2 (flow)
     - -1,128
     - +10.6 (FF)
     -
     - 0 (router)
     - 307 cells added, 14 resized, 15 removed
     - slew pins 79 to 33; buffer removal and one skipped INVx1 led to the
       script's changes
   * - ``signoff-3``
     - ``signoff run`` on the top of ``layout-3``, in groups, and the own
       checks
     - -30.8 (SS, func)
     - -229
     - -13.9 (FF, func), -500.6 (SS, shift)
     -
     - DRC and LVS pass
     - 10,882 um2 of the top's cells, 56,045 um2 core; die 58.38%
     - drop 8.84% on one row (grid halo fixed for the next run);
       insertion 400.3 ps; shift hold behind the clock mux's delay buffers
   * - ``layout-4``
     - partition to GDS with the reset budget moved, the scan ends kept and
       the repair stage
     - -3.3 (flow, after repair)
     - -6.3
     - +13.8 (FF, flow)
     - 0
     - 0 (router)
     - 260 cells added and 40 resized by the repair
     - slew pins 50 to 0; views and sign-off not run yet
   * - ``signoff-4``
     - ``signoff run`` on the partition of ``layout-4``
     - -4.4 (SS, func)
     - -10.5
     - +13.8 (FF)
     -
     - pass
     - 6,971 um2 of cells, 17,053 um2 core
     - 24 checks pass; port skew (36.9 ps) and slew now pass; setup from
       ``rst_n`` open
   * - ``eco-2``
     - repair after routing in rounds of one corner, trials on copies of
       routed databases
     - top +0.4 (placement estimate, slow round)
     -
     - top +14.4 (SS, estimate)
     -
     -
     - top 22 cells added, 14 resized
     - routing of the repaired top stopped at its 16 GB cap; the top's
       repair can only run after its own routing
   * - ``layout-5``
     - top on the partition of ``layout-4`` to GDS, ``signoff run`` cut
       short
     - -28.4 (SS, func, routed, before repair)
     -
     - -70.0 (SS, func), -14.2 (FF, func), -66.5 (SS, shift)
     -
     - 0 (router)
     - 178,046 cells of both levels
     - shift hold behind the clock mux fixed (-500.6 to -66.5 ps); logs and
       database lost with the machine, drop and DRC not known
   * - ``layout-6``
     - partition to GDS with 350 ps of the reset cycle outside
     - -15.0 (flow, after repair, from ``scan_en``)
     - -147.5
     - +10.1 (FF, flow)
     - 0
     - 0 (router)
     - 45,685 cells at synthesis, 330 cells added by the repair
     - the repair timed ``scan_en`` paths that sign-off does not
   * - ``signoff-6``
     - ``signoff run`` on the partition of ``layout-6``
     - -1.9 (SS, func)
     - -2.3
     - +10.5 (FF)
     -
     - pass
     - 6,972 um2 of cells, 17,053 um2 core
     - 26 checks pass; the reset paths now pass, two observation inputs
       open
   * - ``clock-2``
     - tree stage of both levels, trials on copies of the placed databases
       at 4 threads
     - partition +1.1, top +0.0 (after the stage's repair)
     -
     -
     -
     -
     - partition 3,329 hold buffers after the tree (3,677 before), top
       1,315 (1,434)
     - flat insertion estimate at placement 449.2 to 370.3 ps, still over
       350; ICGx8DC clock gates, SRAM clock buffers at their pins, wide
       branches split at the top
   * - ``eco-3``
     - threshold swap after the repair, on copies of the ``layout-6``
       partition at 4 threads
     - +4.7 (SS, func)
     -
     - +10.5 (FF)
     -
     - 0 (router)
     - 8 buffers made SLVT
     - SIGNOFF PASS on the trial database;
       the swap is in the flow, the partition not yet rebuilt with it
   * - ``layout-7``
     - top on the partition of ``layout-6`` to detailed route
     - +0.15 (flow, global route)
     -
     - +10.0 (flow, global route)
     - 0
     - 0 (router)
     - 71,428 cells at synthesis
     - repair after routing, final stage and sign-off not ended in the
       session
   * - ``layout-8``
     - partition to GDS with the ``clock-2`` trees and the threshold swap
     - +2.6 (flow, func, after the swap)
     - 0
     - +11.9 (FF, flow)
     - 0
     - 0 (router)
     - 426 cells added by the repair, 2 buffers made SLVT
     - the swap session crashed on a path to a port; fixed and run again
   * - ``signoff-7``
     - ``signoff run`` on the partition of ``layout-8``
     - +0.3 (SS, func, at ``out_q[1]``)
     - 0
     - +12.5 (FF)
     -
     - pass
     - 6,941 um2 of cells, 17,053 um2 core
     - SIGNOFF PASS, 27 checks; clock slew 56.1 ps, port skew 26.8 ps
   * - ``layout-9``
     - top on the partition of ``layout-8`` to detailed route, then the
       repair after routing
     - +0.06 (flow, global route); -25.7 (flow, routed, before repair)
     - -266.6
     - +10.0 (flow, global route); -71.1 (SS, routed, before repair)
     - 0
     - 0 (router)
     - 71,428 cells at synthesis, 808,243 vias
     - the trunk's nets bore their buffers' names, so OpenSTA dropped part
       of their parasitics; scripts fixed for the next build
   * - ``layout-10``
     - top with the renamed clock nets to detailed route, then the repair's
       first round
     - -25.7 (flow, routed, before repair); +0.2 (estimated after it)
     - -266.6
     - -71.1 (SS, routed, before repair); +10.2 (estimated after it)
     - 0
     - 0 (router)
     - 808,243 vias, 502.2 mm
     - no STA-1652 left; the repair's routing stopped on DRT-1231 at data
       pins in two tries; no final stage
   * - ``layout-11``
     - top: repair rounds placed, every net routed again once, threshold
       swap, final stage
     - -16.8 (flow, after the whole route); +5.0 (flow, after the swap)
     - 0
     - +7.4 (FF, flow)
     - 0
     - 0 (router)
     - 10,792 um2 of cells at the top, 502.5 mm, 810,240 vias
     - first final database of the top on the signed-off partition; a
       later buffer trial stopped on DRT-1231
   * - ``signoff-8``
     - ``signoff run`` on the top of ``layout-11``
     - +5.0 (SS, func)
     - 0
     - +7.4 (FF)
     -
     - pass
     - 65,715 cells without buffers and ties
     - SIGNOFF OPEN, 27 checks pass; open: size, clock slew 83.7 ps at
       the divider's register
   * - ``layout-12``
     - top: clock tree changed on the routed database, repair rounds,
       every net routed again, threshold swap, final stage
     - -21.0 (flow, after the whole route); +5.1 (flow, after the swap)
     - 0
     - -9.3 (FF, flow)
     - 0
     - 0 (router)
     - 10,798 um2 of cells at the top, 502.4 mm, 810,334 vias
     - top registers 39 ps earlier and the divider's edge fixed; the
       port's net routed again put the partitions 17 ps later; 3 hold
       misses at FF
   * - ``signoff-9``
     - ``signoff run`` on the top of ``layout-12``
     - +5.1 (SS, func)
     - 0
     - -9.3 (FF)
     -
     - pass
     - 65,715 cells without buffers and ties
     - SIGNOFF OPEN, 26 checks pass; open: size, slack (hold at FF),
       clocks (slew 62.2 ps at TT)
   * - ``layout-13``
     - both levels rebuilt from an empty build folder by ``make``; the
       partition to its views, the top through global route with a root
       buffer at its clock port
     - partition +2.6 (flow, after the swap); top +0.004 (flow, global
       route)
     - 0
     - partition +11.9 (FF, flow); top +10.0 (flow, global route)
     - 0
     - 0 (router, partition)
     - partition 251.8 mm, 448,991 vias; top 71,428 cells at synthesis,
       635.6 mm global route
     - the partition repeats ``layout-8`` figure for figure; the root
       buffer takes 35 ps off the long clock net's edge at the tree stage;
       the top's detailed route was still running
   * - ``signoff-10``
     - ``signoff run`` on the partition of ``layout-13``
     - +0.3 (SS, func)
     - 0
     - +12.5 (FF)
     -
     - pass
     - 45,675 cells without buffers and ties
     - SIGNOFF PASS, 27 checks; every figure as in ``signoff-7``
   * - ``verify-2``
     - RTL bench, power-up and four-state checks after the AXI slave's change
     -
     -
     -
     -
     -
     - top 71,359 cells at synthesis
     - both new tests fail before the change and pass after; mutants 30/30,
       19/20 (the survivor proved equivalent outside the command); coverage
       100%/99.87% (top)
   * - ``layout-14``
     - both levels rebuilt for the AXI slave's change; the top to GDS
     - top +5.0 after the repair stage and swap
     - 0
     - top -22.1 at FF after the repair stage (64 endpoints)
     - 0
     - top 0 after detailed route and after the repair stage's route of
       every net (7 passes)
     - top 71,359 cells at synthesis, 494.7 mm and 818,911 vias after the
       repair stage
     - the partition repeats ``layout-13``; the top's tree padded to a far
       branch (traced); the last repair (``make top-repair``) stopped on
       DRT-1231 and then for memory
   * - ``signoff-11``
     - ``signoff run`` on the partition of ``layout-14``
     - +0.3 (SS, func)
     - 0
     - +12.5 (FF)
     -
     - pass
     - 45,675 cells without buffers and ties
     - SIGNOFF PASS, 27 checks; every figure as in ``signoff-10``
   * - ``signoff-12``
     - ``signoff run`` on the top of ``layout-14``
     - +5.0 (SS, func)
     - 0
     - -22.1 (FF, func); -34.9 (FF, shift)
     -
     - 2 markers (V1.S.2)
     - 65,656 cells without buffers and ties
     - SIGNOFF OPEN: size, slack, electrical, drc
   * - ``layout-15``
     - the top's repair stage on the routed database of ``layout-14``
       (``make top-repair``), to GDS
     - +5.0 after the stage
     - 0
     - -17.5 at FF, func (21 endpoints); -20.2 at FF, shift (stage's own
       figures)
     - 0
     - 0 after the incremental route (6 passes, one restart on DRT-1231)
     - 641 other nets' wires changed by the route
     - clock insertion 402.4 to 369.9 ps; hold misses left by a clock net
       that the rounds timed on an estimate; a second pass stopped on
       EST-0104
   * - ``signoff-13``
     - ``signoff run`` on the top of ``layout-15``
     - +5.0 (SS, func)
     - 0
     - -17.5 (FF, func); -66.1 (FF, shift)
     -
     - 1 marker (V1.S.2)
     - 65,656 cells without buffers and ties
     - SIGNOFF OPEN: size, slack, drc (a first run gave FAIL, the V1.S.2
       marker not being on the list)
   * - ``layout-16``
     - both levels rebuilt from an empty build folder, then the top's
       repair stage (``make top-repair``) with a route of its clock
       changes ahead of its timing rounds, to GDS
     - +5.5 after the stage
     - 0
     - +13.8 at FF in func and in shift (stage's own figures)
     - 0
     - 0 after each incremental route (three restarts on DRT-1231 in all)
     - 473 other nets' wires changed by the last route
     - rebuild repeats ``layout-14``; hold met in both modes; clock
       insertion 369.8 ps; the stage ran in two parts around an EST-0104
       fix
   * - ``signoff-14``
     - ``signoff run`` on the top of ``layout-16``
     - +5.5 (SS, func)
     - 0
     - +13.8 (FF, func and shift)
     -
     - pass (116 of 578 windows)
     - 65,656 cells without buffers and ties
     - SIGNOFF FAIL on ``levels`` alone (no whole run of the rebuilt
       partition yet; passed alone after the partition's SIGNOFF PASS),
       size open; power and IR, run again alone, 135.8 mW and 1.29%
