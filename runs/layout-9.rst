layout-9: the top on the signed-off partition
=============================================

``make top-final`` at 12 threads, at commit ``9afee72``, on the views of
``layout-8``. Against ``layout-7`` the top has the tree changes of
``clock-2`` (ICGx8DC clock gates that drive their own first tree level,
wide branches split) and the partition of ``layout-8``. Its partition sign-off
(``signoff-7``) ran beside the first hour of this build, and a landing
check beside its detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - time
   * - synthesis
     - 71,428 cells (unchanged, not run again)
     -
   * - floorplan, placement
     - 45,905 um2 of cells and blocks in the placer's count
     - 1 min, 6 min
   * - clock tree
     - 172 clock gates made ICGx8DC, 36 leaf and 10 branch nets split; 1,382
       hold buffers (1,434 in ``layout-7``)
     - 8 min
   * - global route
     - no overflow on any layer, 633.6 mm; setup +0.06 ps after the stage's
       repair (33 buffers, 391 cells resized, 337 of them to a faster
       threshold), hold +10.0 ps with 150 more hold buffers
     - 21 min
   * - detailed route
     - 0 violations after 8 iterations (24,229 after the first), 502.2 mm,
       808,243 vias, 30.1 GB at peak
     - 1 h 50 min

The clock balance at the tree stage, with placement parasitics at SS::

    Clock trunk: 2 buffers from x 337.8 to 149.1 um at y 84.5 um
    Clock balance: partition registers at 301 ps, top registers at 288 ps after 0 delay buffers
    Clock balance: registers on axi_clk from 310 to 310 ps after 0 delay buffers, core registers at 313 ps
    Clock balance: s_axi_aclk port from 289 to 315 ps after 1 delay buffers, registers on axi_clk at 310 ps
    Clock balance: 19 delay buffers taken off the clock mux's test input, now on delaynet_51_core_clk, 5 ps from the wanted 149 ps

Against ``layout-7`` the top's registers are reached 21 ps earlier
(288 against 309 ps) and the AXI registers 18 ps earlier, with the
partition's registers where they were (301 against 302 ps). The hold repair
of the global-route stage took 13 of its 21 minutes.

Global routing, the congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              351332        198240           56.43%             0 /  0 /  0
    M3              541762        251639           46.45%             0 /  0 /  0
    M4              550273        210083           38.18%             0 /  0 /  0
    M5              569887        108422           19.03%             0 /  0 /  0
    M6              397423         66062           16.62%             0 /  0 /  0
    M7              404716         35071            8.67%             0 /  0 /  0
    Total          2815393        869517           30.88%             0 /  0 /  0

The detailed route took 1 h 50 min at 12 threads against 2 h 18 min at 8
in ``layout-7``, with other work beside it in both runs.

The repair after routing, slow round, timed with one corner loaded and the
AXI hold cuts lifted::

    Before repair, slow: setup worst slack -25.7 ps TNS -266.6 ps, hold worst slack -71.1 ps TNS -71.1 ps
    Before repair: endpoints failing setup 43, hold 1
    Before repair: pins over the slew limit 4, over the capacitance limit 0
    Repair: 34 cells added, 33 resized, 0 moved, 0 removed
    Repair: 155 nets to route again, 0 of them clock nets

The setup misses are the engine's accumulator rings and solver lanes
(-25.7 ps at ``u_engine/u_accumulator1/u_ring_y/word[14][37]``). The one
hold miss is the scan input of ``u_regs/request_address[15]`` (-71.1 ps),
a shift path from a ``core_clk`` register into ``axi_clk``, whose hold the
flow's own constraints cut before routing.

Parasitics of the clock trunk
-----------------------------

Reading the extracted SPEF, OpenSTA warned 280 times::

    [WARNING STA-1652] .../5_eco_1_before.spef line 3839153, pin clock_trunk_1:20 not found.
    [WARNING STA-1652] .../5_eco_1_before.spef line 4010988, pin axi_clock_delay_1:6 not found.

The trunk script and the clock balance script gave each new net the name of
the buffer that drives it (``clock_trunk_1``, ``axi_clock_delay_1``). The
SPEF's internal nodes of such a net (``clock_trunk_1:20``) then read as pins
of the instance of that name, and OpenSTA drops those resistors and
capacitors: 232 on the trunk's first segment, 34 on its second and 14 on
the AXI clock port's delay net. This repair therefore timed the trunk with
part of its wire missing. The same names were in the builds behind
``signoff-3`` and ``layout-5``; whether sign-off's own reading of its SPEF
dropped the same elements was not checked. The scripts now name these nets
``*_net_N`` (commit ``12f57f4``). This build was made before the change, and the
next build of the top starts again from its tree stage.

Routing the repaired nets
-------------------------

The slow round's detailed route stopped twice on a scan-enable pin that had
no access point, each time a different flop in the engine, while its first
pass was about 60% through (about 13 minutes at 12 threads)::

    [ERROR DRT-1231] Pin u_engine/u_accumulator0/u_ring_y/word\[1\]\[11\]$_DFF_P_/SE does not have access point
    Routing again with the wires of 1 more nets removed
    [ERROR DRT-1231] Pin u_engine/u_solver/u_store/x_odd\[4\]$_DFF_P_/SE does not have access point
    Routing again with the wires of 1 more nets removed

The stage removes the wires of the named pin's net and routes again, up to
three times, so each miss costs a whole first pass. ``layout-7`` met the same
error on another scan-enable pin. Whether the repair moved or resized
these flops or their neighbours was not checked. The third try was running when this record was written. A stage
that removes one net per try cannot keep up if every try finds a new pin,
so the cause (which neighbours take the access points of these pins) is the
next thing to find.
