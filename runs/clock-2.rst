clock-2: where the insertion delay goes, and shorter trees at both levels
=========================================================================

``signoff-3`` measured up to 428.4 ps of insertion from ``core_clk`` at SS
against the 350 ps that the specification allows. We ran the tree stage
again on copies of the placed databases of both levels from the build of
commit ``2d92b04``, at 4 threads, with the tree scripts changed between
trials. Every figure below is a CTS trial on a placement copy, read at SS
with placement parasitics and the clock wires estimated on M5, as the flow
itself estimates them, unless it says global-route parasitics. Arrivals are
the late ones, as ``make clock-insertion`` takes them. Nothing here was
routed or signed off, and the flat check was not run.

The partition is timed on its own from its clock port, once with the SDC's
driving cell and once from the pin with a 60 ps edge, which is what the
trunk delivers there. The top is timed on the partition's views, so our
flat estimate adds the arrival at the partitions' pins to the partition's
own latest arrival from its pin.

Causes
------

In the partition the latest registers were those behind the clock gates.
The builder gives each gate a tree of its own and puts that tree's root
within 1 um of the gate, so a gated register passes the gates' tree, an
ICGx1 in LVT, that root and a leaf::

    133.1 ps  u_capture_unit/u_pair_gate/u_gate/CLK        ICGx1_ASAP7_75t_L
    160.9 ps  u_capture_unit/u_pair_gate/u_gate/GCLK
    161.3 ps  clkbuf_0_u_capture_unit/pair_clk/A           0.9 um from the gate
    189.5 ps  clkbuf_0_u_capture_unit/pair_clk/Y
    231.0 ps  u_capture_unit/buffer_wdata[6]$_DFF_P_/CLK

Next came the SRAMs. ``post_cts.tcl`` put each pair's clock buffer beside
the nearest register leaf, up to 30 um from the pins, so the long wire was
the one into 50 fF of SRAM clock pins. It took 41 ps and gave the
partition's worst clock slew, 100.6 ps at SS on ``g_table[2]``::

    150.2 ps  sram_clock_buffer_3/A                        (201.4, 55.9)
    179.3 ps  sram_clock_buffer_3/Y
    220.0 ps  g_table[2].u_bank/u_macro/clk                slew 96.8 ps

The free registers pass five buffers of about 25 ps each, the builder's
root and three H-tree levels and a leaf, and the builder pads the gated and
free branches against each other. Taking that depth out did not work in
our trials, as the table of what we dropped shows.

At the top the latest registers were gated too, behind the same kind of
gate with a heavier load. One engine gate took 87 ps with a 173 ps edge,
after the builder had put three delay buffers (75 ps) ahead of it::

    274.5 ps  clkbuf_leaf_33_core_clk_split/A
    297.9 ps  u_engine/u_memory_access/u_rdata_gate/u_gate/CLK   ICGx1_ASAP7_75t_L
    384.5 ps  u_engine/u_memory_access/u_rdata_gate/u_gate/GCLK  slew 172.7 ps
    449.2 ps  u_engine/u_memory_access/mem_rdata[17]$_SDFF_PP0_/CLK

Once the gates were fixed, the latest top registers hung at the top of the
east column on a branch that a wire buffer from the builder's long-net
repair drove, 11 leaves over 63 um. The split in ``post_cts.tcl`` counted
only ``clkbuf`` cells as tree buffers and left it alone::

    313.3 ps  wire14796/Y
    359.2 ps  clkbuf_leaf_7_core_clk_regs/A                slew 141.6 ps
    407.1 ps  u_engine/u_solver/g_lane[1].u_add/significand_q[13]$_DFF_P_/CLK

The trunk reaches the partitions' pins at 160 ps. The port's driving cell,
a BUFx8 in RVT, drives a net of 95 by 49 um to the first trunk buffer and to
a wire buffer that the builder put on the way to the top's tree root, and
the clock reaches that wire buffer at 59 ps with a 139 ps edge.

Changes
-------

- ``flow/scripts/pre_cts.tcl``: every clock gate becomes
  ``CLOCK_GATE_CELL`` (ICGx8DC in SLVT, at both levels) before the tree is
  built. It drives 30 fF in 31 ps with a 42 ps edge, as a BUFx16f does,
  where an ICGx1 in LVT takes 168 ps with a 348 ps edge.
- ``flow/scripts/post_cts.tcl``: the root buffer beside each gate goes, and
  the gate drives that tree's first level (``CLOCK_GATE_FANOUT`` loads at
  most). Each SRAM clock buffer now stands at its pins and is a BUFx16f in
  the partition. Any buffer that drives a clock net counts as a tree
  buffer, so the split also reaches the builder's delay and wire buffers.
  At the top a branch with more than ``CLOCK_BRANCH_FANOUT`` (8) loads is
  split at its median. A root is never split, because in one trial the
  copy of the partition's root hung on the port with 127 um of wire (73.6
  ps at its input).

The tool's own lines from the final trials::

    Clock gates made ICGx8DC_ASAP7_75t_SL: 21
    Clock gate tree roots removed: 21
    [INFO RSZ-0032] Inserted 3329 hold buffers.

    Clock gates made ICGx8DC_ASAP7_75t_SL: 172
    Clock gate tree roots removed: 171
    Clock nets wider than 45 um split: 41 leaves, 11 branches
    Clock balance: partition registers at 302 ps, top registers at 285 ps after 0 delay buffers

Figures
-------

Partition, from its clock port with the SDC's driving cell, unless noted:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - arrival min / mean / max (ps)
     - worst clock-pin slew at SS
     - hold buffers after the tree
   * - t0
     - the build's settings
     - 172.7 / 197.8 / 231.0
     - 100.6 ps
     - 3,677
   * - t7
     - ICGx8DC gates drive their own trees
     - 172.7 / 194.0 / 226.1
     - 100.6 ps
     - 3,579
   * - t8
     - and BUFx16f SRAM clock buffers
     - 173.2 / 194.2 / 220.0
     - 96.8 ps
     - 3,518
   * - t9
     - and the SRAM clock buffers at their pins
     - 173.2 / 194.3 / 215.5
     - 39.1 ps
     - 3,329
   * - t0, global-route parasitics
     -
     - 193.1 / 225.5 / 268.9
     -
     -
   * - t9, global-route parasitics
     -
     - 198.4 / 220.4 / 252.5
     -
     -
   * - t0, from the pin with a 60 ps edge
     -
     - 160.2 / 185.3 / 218.1
     -
     -
   * - t9, from the pin with a 60 ps edge
     -
     - 160.7 / 181.7 / 203.1
     -
     -

At TT the partition's latest arrival goes from 182.6 to 172.9 ps and its
worst clock-pin slew from 92.6 to 36.8 ps. Setup after the stage's repair
is +2.7 ps before and +1.1 ps after.

Top, on the views that the same build wrote from its routed partition,
whose tree is that of t0:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - partitions' pins
     - top registers min / mean / max (ps)
     - axi_clk max
     - ``s_axi_aclk``
   * - u0
     - the build's settings
     - 160.1
     - 51.0 / 360.3 / 449.2
     - 412.4
     - 392.4
   * - u1
     - ICGx8DC gates, trunk buffer at the port
     - 139.5
     - 85.1 / 358.0 / 407.1
     - 438.4
     - 421.3
   * - u2
     - and the split of any clock buffer's branch
     - 139.5
     - 85.1 / 356.9 / 395.5
     - 438.4
     - 421.3
   * - u4
     - as u2, with the trunk as before
     - 160.0
     - 50.9 / 331.8 / 370.3
     - 405.7
     - 388.7

The flat estimate is the pins' arrival plus the partition's latest arrival
from its pin:

.. list-table::
   :header-rows: 1

   * - figure
     - before (u0, t0)
     - after (u4, t9)
   * - partitions' latest registers
     - 378.2 ps
     - 363.1 ps
   * - top's latest registers
     - 449.2 ps
     - 370.3 ps
   * - top registers over 350 ps
     - 7,663 of 9,815
     - 811 of 9,815
   * - axi_clk registers, latest
     - 412.4 ps
     - 405.7 ps
   * - ``s_axi_aclk`` port
     - 392.4 ps
     - 388.7 ps
   * - hold buffers after the top's tree
     - 1,434
     - 1,315

With global-route parasitics (the same trials, routed globally in the
study's session) the top's latest registers go from 488.3 to 408.6 ps, the
partitions' pins from 175.4 to 171.7 and 178.4 ps, the latest registers on
``axi_clk`` from 433.2 to 427.6 ps and ``s_axi_aclk`` from 412.7 to 409.4
ps.

So the estimate falls from 449.2 to 370.3 ps and is still 20 ps over the
limit at placement. The partition's figures with global-route parasitics
lie 20 to 38 ps above those with placement parasitics, so the routed
margin will be smaller still, and these changes alone do not meet 350 ps.
Our estimate before the changes (449.2 ps) is above what ``signoff-3``
measured on the routed layout (428.4 ps), so only the difference between
trials counts here.

What we dropped
---------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - t1 to t5
     - the partition's short H-tree levels and the gates' last buffers
       taken out
     - latest 231.2 to 278.0 ps, never below t0's 231.0 ps; the builder
       pads the branches that get faster, and a split copy of the root went
       onto the port
   * - t6
     - leaves of 70 sinks
     - still 62 leaves and three H-tree levels, latest 237.3 ps
   * - t10
     - the partition's branches of more than 10 loads split at their median
     - mean 188.4 ps, but latest 227.2 ps
   * - u1, u2
     - first trunk buffer at the port, the others 95 um apart
     - the pins came 20 ps earlier, but the balance then put a 52 ps BUFx4
       ahead of the top's tree, and ``s_axi_aclk`` went to 421.3 ps
   * - u6
     - as u4, with the builder's 54 delay buffers at the top taken out
     - top registers 50.9 / 332.3 / 366.0 ps with 2,258 over 350 ps,
       ``axi_clk`` 387.8 ps, ``s_axi_aclk`` 373.9 ps, 1,403 hold buffers;
       4 ps off the latest core register for 88 more hold buffers, not
       taken, though it is worth a routed trial for the AXI side

The balance script measured the top's registers at 311 ps in u2, in the
tree stage's own session with both corners loaded, while our study of the
stage's result finds 331.6 ps by the same measure (the mean of early and
late at SS). Legalizing the tree before the balance did not change its
figure. We have not found why the two differ, and so the balance may delay
the top's tree by more than flat timing asks.

Not run or checked
------------------

We did not route or extract the changed trees, and ``make
clock-insertion`` did not run on them. Nor did we check hold at FF, scan
shift or gate-level simulation with the ICGx8DC gates, their enable setup,
the clock power, or the equivalence of the changed netlists. The global
routes of the study were made without the stage's repair and without the
flow's extra iterations. With them the latest registers on ``axi_clk``
come at 433.2 ps before the changes and 427.6 ps after, both over the
420 ps allowed. The TT clock slew misses of ``signoff-3`` (89.4 ps) do not
show at placement, where the only pin over 60 ps at TT is the divider flop
(103 ps before and after), which the balance script clocks from the port's
95 um net.
