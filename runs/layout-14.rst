layout-14: both levels rebuilt for the AXI slave's change
=========================================================

The build machine was replaced again and ``build/`` started empty. ``make
chain-views`` (8 threads) and then ``make top-final`` (12 threads) rebuilt
both levels from the checkout, the top with the RTL of ``de5beb6``
(``runs/verify-2.rst``) and the hand-off scripts of ``2b2f5d4``. The
partition's RTL did not change.

The partition
-------------

The partition repeats ``layout-8`` and ``layout-13`` at every stage: 448,991
vias after detailed routing with 0 violations, the same repair, and setup at
SS +2.6 ps and hold at FF +11.9 ps after the threshold swap. Its views are
written by the changed ``flow/scripts/write_views.tcl``, which behaves as
before when no hand-off mode is set. Its detailed route took 38 min, against
1 h 18 min on the machine of ``layout-13``. The sign-off of ``signoff-10``
stands for it.

The top
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``layout-13``
     - ``layout-14``
   * - synthesis
     - 71,428 cells
     - 71,359 cells (``axi_regs`` 2,307)
   * - tree stage, leaves and branches split at 45 um
     - 36 leaves, 10 branches
     - 31 leaves, 23 branches
   * - tree stage, mean arrival at SS (balance script)
     - partition registers 308 ps, top registers 294 ps
     - partition registers 308 ps, top registers 330 ps; one delay buffer
       ahead of the trunk then puts the partition at 337 ps
   * - hold buffers, tree stage and global route
     - 1,368 and 184
     - 1,138 and 220
   * - global route
     - no overflow, 635.6 mm; setup +0.004 ps, hold +10.0 ps
     - no overflow, 622.5 mm; setup +0.014 ps, hold +10.0 ps
   * - detailed route
     - not finished in the session
     - 492.4 mm, 797,897 vias, 23,714 violations after the first pass and 0
       after the sixth, 1 h 17 min

The tree stage's lines::

    Clock nets wider than 45 um split: 31 leaves, 23 branches
    Clock trunk: root buffer at the port, 2 buffers from x 337.8 to 149.1 um at y 84.5 um
    Clock balance: partition registers at 308 ps, top registers at 330 ps after 0 delay buffers
    Clock balance: partition registers at 337 ps after 1 delay buffers ahead of the trunk, top registers at 327 ps
    Clock balance: registers on axi_clk from 301 to 301 ps after 0 delay buffers, core registers at 333 ps
    Clock balance: s_axi_aclk port from 309 to 309 ps after 0 delay buffers, registers on axi_clk at 301 ps

The top's own registers came out 36 ps later on average than in
``layout-13``, and the balance script then delayed the trunk by one buffer to
meet them. The tree stage split 23 branches against 10, which adds a buffer
level on those branches and is the likely cause, but it was not traced. The
partition's clock pin was at 162.0 ps on the routed database (143.3 ps at
the tree stage of ``layout-13``), so the flat insertion delay to the
partition's registers will be further over 350 ps than in ``signoff-9``.

The repair stage's clock script on the routed database::

    Clock ECO, before: top registers on core_clk 62.4 to 373.8 ps, mean 324.1 ps, 6495 over 312 ps, partition pin 162.0 ps
    Before repair, slow: setup worst slack -6.9 ps TNS -40.3 ps, hold worst slack -42.6 ps TNS -104.0 ps
    Clock ECO: clknet_leaf_35_core_clk_regs split, its worst register clock slew 79.3 ps, 20 and 20 loads
