layout-13: both levels rebuilt from an empty build folder, the top with a root buffer at its clock port
=====================================================================================================

The build machine was replaced and ``build/`` started empty, so ``make
chain-views`` and then ``make top-final`` rebuilt both levels from the
checkout: the partition at 8 threads, the top at 12. The scripts were those
of commit ``d164562``. That commit changes the top's tree stage and the repair
stage's clock handling. The partition's repair stage reads the changed
``flow/scripts/eco.tcl``, whose new lines act only where the top sets
them, so the partition's build also shows whether ``make`` repeats
``layout-8`` on another machine.

This record was written while the top's detailed route was still running.
It covers the partition, and the top through global routing.

The partition
-------------

Every figure that the stages print came out as in ``layout-8``:

.. list-table::
   :header-rows: 1

   * - stage
     - ``layout-8``
     - ``layout-13``
     - time here
   * - synthesis
     - 45,685 cells
     - the same netlist
     -
   * - detailed route
     - 251.8 mm, 448,991 vias, 14,221 violations after the first pass
     - 251.8 mm, 448,991 vias, 14,221 after the first pass, 0 after the
       seventh
     - 1 h 18 min
   * - repair, before
     - setup -4.6 ps, hold at FF -0.1 ps
     - the same
     -
   * - repair
     - 426 cells added (358 hold buffers), 7 resized, 845 nets routed again
     - the same
     - 55 min, with the route of those nets
   * - threshold swap
     - 2 buffers made SLVT; setup at SS +2.6 ps, hold at FF +11.9 ps
     - the same
     - 1 min

The detailed router took twice as long as in ``layout-8`` (1 h 18 min
against 39 min), with the same thread count. ``make chain-check`` passes
(5,260 of 5,260 scan flops on chains of 657 or 658), and ``make
scan-shift-chain`` shifts all 8 chains. The sign-off of this partition is
``signoff-10``.

The top's clock root
--------------------

In ``layout-12`` the port's net was routed again after the repair, at 179
um, and the trunk's first buffer got a 142 ps edge at SS from the port's
driving cell (a BUFx8 in RVT in the constraints). The partitions' pins came
17 ps later than in ``layout-11``. The tree stage now puts a BUFx16f in SLVT
beside the port (``flow/top/clock_trunk.tcl``), and the port's net is a
stub into it. The divider's register gets its own BUFx4f at the tree stage
(``flow/top/clock_balance.tcl``) instead of in the repair stage, so the
router sees it from the start.

The tree stage's lines::

    Clock nets wider than 45 um split: 36 leaves, 10 branches
    Clock trunk: root buffer at the port, 2 buffers from x 337.8 to 149.1 um at y 84.5 um
    Clock balance: partition registers at 308 ps, top registers at 294 ps after 0 delay buffers
    Clock balance: u_divider/divided$_SDFF_PP0_ clocked from clock_root_net through its own buffer
    Clock balance: registers on axi_clk from 309 to 309 ps after 0 delay buffers, core registers at 304 ps
    Clock balance: s_axi_aclk port from 288 to 314 ps after 1 delay buffers, registers on axi_clk at 309 ps

A session outside the flow read the tree stage's database at SS with
placement estimates, once as built and once with the root buffer taken out
and its loads put back on the port's net:

.. list-table::
   :header-rows: 1

   * - at SS, placement estimates
     - with the root buffer
     - without it
   * - trunk's first buffer, input
     - 53.2 ps, 83 ps edge
     - 49.3 ps, 118 ps edge
   * - divider's buffer, input
     - 51.4 ps, 78 ps edge
     - 47.4 ps, 113 ps edge
   * - partition clock pin
     - 143.3 ps, 64 ps edge
     - 141.8 ps, 64 ps edge
   * - top registers on core_clk, mean and latest
     - 305.6 and 394.0 ps
     - 303.7 and 392.2 ps

With estimates the buffer costs about 2 ps and takes 35 ps off the long
net's edge. Its purpose is the routed net, whose extraction in
``layout-12`` was 17 ps slower than in ``layout-11``, and that is only seen
after the detailed route. The same session also tried a buffer at each
partition pin in place of the trunk's last buffer. The pins came 5 ps later
(148.4 ps), because the first trunk buffer then drives both long wires, so
that change was dropped.

At TT with the same estimates, the register file's ``events_clear`` leaf on
``axi_clk`` has 16 registers over 47.5 um and gives 54.7 ps at its worst
register clock pin. That leaf reached 62.2 ps at sign-off in
``signoff-9``. It is wider than the tree stage's 45 um span, but the split
at that stage does not catch it, and why was not traced. The repair
stage's clock script now splits any leaf whose worst register clock pin is
over 52 ps at SS (``flow/top/clock_eco.tcl``). Run on this database with
estimates outside the flow, the script split that leaf into two of 8
registers, and took the latest top register from 394.0 to 330.6 ps.

Global route
------------

The top's synthesis gave 71,428 cells, as in ``layout-10``. Global routing
ended with no overflow, 635.6 mm. After the stage's repair, setup at SS is +0.004 ps
and hold +10.0 ps with the flow's margins, with 1,368 hold buffers at the
tree stage and 184 after global routing::

    M2              351332        198823           56.59%             0 /  0 /  0
    M3              541762        256408           47.33%             0 /  0 /  0
    M4              550273        212198           38.56%             0 /  0 /  0
    Total          2815393        870752           30.93%             0 /  0 /  0

What did not run
----------------

The top's detailed route, repair stage, final stage and sign-off had not
finished when this record was written, so there is no picture of the top
from this build. The top's figures in the README still come from
``layout-12`` and ``signoff-9``. The changes of the repair stage in
``d164562`` (clock nets estimated on M5, a 15 ps hold margin in its fast
round, the leaf split) have been run only outside the flow, on the tree
stage's database with estimates.
