layout-2: the top on the routed partition's views
=================================================

``make top-final`` at 8 threads, from the top's synthesis to GDS, on the
timing views, abstract and GDS that ``make chain-views`` wrote from the routed
partition of ``layout-1``. The partition itself was not run again. The clock
tree stage ran twice: the first try was stopped during its hold repair, and
the cause is the first finding below.

.. list-table::
   :header-rows: 1

   * - stage
     - result (``logs/``, ``reports/``)
     - time
   * - synthesis
     - the frozen RTL again, because the top's SDC had changed since
       ``layout-1``
     - 5 min
   * - floorplan, placement
     - scan stitched as in ``layout-1``: 15 chains of 653 or 654 flops on
       ``core_clk`` and one of 425 on the AXI clock
     - 14 min
   * - clock tree
     - trunk of 5 BUFx12 along the spine; 4 delay buffers ahead of the top's
       tree, top registers at 524 ps against the partitions' 505 ps; 8 delay
       buffers at the clock mux, AXI registers from 390 to 554 ps against
       the core registers' 547 ps; 1 delay buffer ahead of the
       ``s_axi_aclk`` port, from 528 to 554 ps (all at SS, placement
       parasitics); setup +0.13 ps after repair; 3,451 hold buffers
     - 59 min
   * - global route
     - no overflow after 12 extra iterations, 634 mm of wire; setup
       +0.09 ps after repair; 2,306 more hold buffers
     - 53 min
   * - detailed route
     - 29,147 violations after the first iteration and 5,832 after the
       second, 31.3 GB at peak; not finished at this commit
     - 85 and 127 min for the first two iterations

Findings
--------

The AXI registers led the core registers. The routed partition's views put
its registers 49 ps later than the clock-tree views of ``layout-1`` did
(505 against 456 ps), so the top's own tree took four delay buffers instead
of two. The registers on ``axi_clk``, behind the divider, the clock mux and a
tree of their own, stayed at 390 ps, and every path between the two clocks
needed about 130 ps of hold delay: the first try's hold repair started at
-257 ps. ``flow/top/clock_balance.tcl`` now delays the AXI tree at the mux
output until its registers meet the core registers, and the hold buffers
after the tree fell from 10,375 in ``layout-1`` to 3,451.

The flow's hold figures on the AXI clocks are not sign-off's. With the slow
and the fast corner loaded in one session, OpenSTA gives a generated clock
the slow corner's latency up to its source at the fast corner too. The flow
reported -270 ps of hold at ``s_axi_rvalid`` after the tree, which repair
could not mend, and the same database timed with the fast corner alone, as
sign-off times it, gave +100.6 ps on that path. Its worst hold at FF was
-35.8 ps, from ``scan_in[24]`` to a scan input 41 ps behind the register that
the scan ports' budget counts from. The flow's hold repair therefore adds
delay on paths that are met and leaves paths launched by ``axi_clk``
under-repaired. Sign-off's figures at each corner decide.

Insertion delay is far over the 350 ps that the specification allows from
``core_clk`` to every register. The partition's registers are at 505 ps,
made of the trunk to its pin and the partition's own tree (210.6 to 369.1 ps
in its views), and the top's tree, balanced to them, adds the delay buffers
above to a tree of up to twelve levels.

Detailed routing is the top's slowest stage. Its first iteration took 85
minutes and left 29,147 violations, against 23 minutes and 15,080 for the
partition in ``layout-1``. The second took 127 minutes, part of it beside a
CI run, and left 5,832. The partitions' abstracts block M1 to M7 over
their whole area, so every signal of the top's 87,000 instances routes in
the 46 um spine and the 40 um east column, where global routing used up to
half of M2 and M3.

Scan shift on the top's global-route netlist
--------------------------------------------

``scripts/scan_shift.py --level top`` on a netlist written from the top's
global-route database with the routed partition's final netlist: all 32
chains at the top's ports shift, 16 of them through the partitions (657 or
658 flops), 15 of 653 or 654 flops on ``core_clk`` and one of 425 on the
AXI clock; 20,753 scan flops in 188,933 cells, 698 shift cycles, 234 s.

The first try did not compile. The clock trunk and balance scripts name each
new net after its buffer, which the database allows and a Verilog module does
not, and Icarus rejected 18 such names. The top's final stage now gives those
nets a suffix before it writes the database and the netlist
(``flow/top/final_rc.tcl``), and the netlist above was written the same way.

Utilization after global routing
--------------------------------

``scripts/utilization.py`` on the top's global-route database and the routed
partition::

  utilization: top cells 87177 cell_area_um2 11614.3 core_area_um2 56044.9 macros 2 macro_area_um2 35638.2 physical_area_um2 74.2 utilization_pct 56.91
  utilization: die cells 188913 cell_area_um2 25635.8 srams 20 sram_area_um2 7873.6 core_area_um2 56044.9 utilization_pct 59.79
  utilization: top slvt_cells 1142 of 87177 slvt_pct 1.31 limit_pct 32
  utilization: die slvt_cells 1518 of 188913 slvt_pct 0.80 limit_pct 32

The top's own cells grew from 9,429 um2 at synthesis to 11,614 um2 (scan,
the tree, repair and 5,757 hold buffers), and the die is at 59.8% against
the 53% it was sized for.
