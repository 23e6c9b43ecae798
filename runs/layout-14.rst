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

    Before repair, slow: setup worst slack -6.9 ps TNS -40.3 ps, hold worst slack -42.6 ps TNS -104.0 ps
    Clock ECO, before: top registers on core_clk 62.4 to 373.8 ps, mean 324.1 ps, 6495 over 312 ps, partition pin 162.0 ps
    Clock ECO: clknet_leaf_35_core_clk_regs split, its worst register clock slew 79.3 ps, 20 and 20 loads
    Clock ECO: clknet_leaf_5_u_engine\/u_accumulator1\/u_ring_x\/ring_clk split, its worst register clock slew 95.5 ps, 20 and 20 loads
    Clock ECO, extracted parasitics read again: top registers on core_clk 62.4 to 377.8 ps, mean 317.0 ps, 5288 over 312 ps, partition pin 162.0 ps
    After clock changes, slow: setup worst slack -11.7 ps TNS -133.2 ps, hold worst slack -47.2 ps TNS -1133.3 ps

The script took 16 delay buffers out, moved 13 clock gates to earlier branches,
and split 10 leaves whose worst register clock slew was over 52 ps at SS (up
to 95.5 ps on an accumulator ring). The mean came 7 ps earlier, but the
latest top register did not, and 5,288 register clock pins stay over the
script's 312 ps cap. The fast round then inserted 2,688 hold buffers
against the moved branches.

The repair stage then placed both rounds' repairs and routed every net of
the top again from its guides. That route had 25,116 violations after the
first pass, 4,135 after the second and 3 after the fifth (494.7 mm, 818,892
vias), and was still working on those 3 when this record was written, at
about 10 minutes a pass.

What did not run
----------------

The top's repair stage did not end in the session, so its threshold swap,
the final stage, the picture, ``make handoff`` and every sign-off of the
top on this RTL are still to come. The top's figures in the README stay
those of ``layout-12`` and ``signoff-9``, which are of the previous RTL.
