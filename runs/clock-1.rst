clock-1: the partition's clock tree and the top's trunk
=======================================================

A study of why the routed partition of ``layout-1`` misses insertion, port
skew and clock slew, and of what a shallower tree gives. The tree stage was
run again on copies of the placed partition (``do-cts`` at 2 threads, about
7 minutes each) with other settings and a post-tree script, and the trunk
was rebuilt in memory on the first pass's top database. Nothing here was
detail-routed or signed off. Insertion is at SS from the partition's clock
port, with the SDC's driving cell, and slew is at TT. The study's script
gives the routed partition's sign-off figures again (82 port registers over,
31 slew misses, 178.1 ps worst slew).

Causes in the routed partition
------------------------------

- Insertion, 297.5 ps mean and 410.5 ps worst. The 4,256 registers without
  a clock gate sit behind seven buffers: an extra root buffer that the tree
  builder adds when the clock gates get a tree of their own (33 ps for
  nothing), the H-tree root, four H-tree levels and the leaf. 256 ps of it
  is in cells and 41 ps in wires. The builder splits a region until it holds
  15 sinks or fewer, so its 307 leaf clusters made five H-tree levels while
  the leaves stayed lightly loaded.
- The worst registers, at 392 to 410 ps, hang behind one branch buffer that
  was legalized into the SRAM pin channel at (194, 31) um and drives six
  leaves 60 to 100 um away on a 158 um net. These are 50 of the 82 port
  registers over the skew limit (the configuration registers at the east
  end). 29 more sit behind the control and pair clock gates at 352 to
  368 ps, which share a leaf of the gates' tree with a gate 92 um away.
- Clock slew. Leaf ``clknet_leaf_206`` spans 117 um across the SRAM row and
  carries two SRAM clock pins (25 fF each, about fifty registers' worth),
  which ``post_cts.tcl`` hangs on the nearest leaf. It gives the 178 ps
  worst slew. ``post_cts.tcl`` also counts clock-gate clock pins as
  registers, so it hung two SRAMs on the net that feeds those two gates.
- The trunk reaches the partitions' pins at 210.5 ps (placement estimate).
  180 ps of it is in its five BUFx12 cells, 37.7 um apart.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - tree
     - insertion min / mean / max (ps)
     - port registers over 50 ps
     - registers over 60 ps of slew
   * - stock, routed
     - 270.3 / 297.5 / 410.5
     - 82
     - 31
   * - stock, global-route parasitics
     - 293.3 / 326.0 / 429.3
     - 82
     - 46
   * - clusters of 40 sinks within 30 um
     - 224.3 / 247.7 / 277.0
     - 0
     - 98
   * - the same with the tree fixes below
     - 201.3 / 232.2 / 258.1
     - 0
     - 0
   * - the same with SLVT buffers and gates clustered within 30 um,
       global-route parasitics
     - 178.4 / 204.5 / 233.8
     - 0
     - 0

The tree fixes take out the builder's extra root, split any leaf wider than
45 um into two buffers at the centres of their halves, and give each pair of
facing SRAM clock pins a buffer of its own beside the nearest leaf. The last
tree has five cells to a free register and six to a gated one, 348 clock
cells against 842, 2,813 hold buffers after the tree against 2,868, and
0.68% SLVT cells. The partition's own share of insertion falls to 212.4 ps
at worst without the port's driving cell.

Two SLVT BUFx16f, 94 um apart, bring the trunk to 129.2 ps (placement
estimate), or 175.9 ps with the wire resistance doubled as a stand-in for
minimum-width routing on M4 and M5, and 107.6 ps with double width on M7.
With the partition tree above, the flat insertion would be about 388 ps with
minimum-width trunk wires and 320 to 342 ps with double-width ones, against
the 350 ps allowed. The top's own tree is not covered: it was about 440 ps
deep before its delay buffers in ``layout-1``, and needs the same treatment.

These settings are the next run of both levels. Not checked: routing of the
double-width trunk rule (the global router dropped such a rule on two root
nets of the partition under congestion), hold at FF, scan shift, IR drop
and clock power of the new tree.
