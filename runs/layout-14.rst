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
     - not finished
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
the top again from its guides (70,290 nets). The first run of the stage was cut
off during that route, and the stage ran again from its start with the same
figures up to it. The route had 25,116 violations
after its first pass, 4,135, 3,134, 180 and 20 after the next four, 3 after
the fifth and sixth, and 0 after the seventh (494.7 mm, 818,911 vias),
1 h 46 min. The 3 were shorts and a spacing error on M3 and M4 between
gated clock nets of ``u_engine/u_solver/u_store`` and their neighbours. The
threshold swap then changed 31 cells. The whole stage took 2 h 9 min.

The stage's own figures after the swap, one corner a session::

    After repair, slow: setup worst slack 5.0 ps TNS 0.0 ps, hold worst slack 16.2 ps TNS 0.0 ps
    After repair: pins over the slew limit 4, over the capacitance limit 0
    After repair, fast: setup worst slack 262.2 ps TNS 0.0 ps, hold worst slack -22.1 ps TNS -505.0 ps
    After repair: endpoints failing setup 0, hold 64

The fast round had mended hold before the route of every net, on placement
estimates for the nets that it and the clock script changed. After the
route, 64 engine control paths (``u_engine/u_control``) missed hold again.
The 4 pins over the slew limit are loads of one net in ``u_engine/u_solver``
(``net15582``, a BUFx16f driving 80 pins over 98 um of wire), whose driver
the stage had sized up once before the route.

A last repair on the result
---------------------------

``make top-repair`` (``flow/top_repair.mk``) runs the repair script once
more on the routed result, in the ORFS variant ``repair``: a round at SS that
sizes the drivers of nets over the slew limit (``flow/top/slew_eco.tcl``),
then hold at FF, each with an incremental route and no clock changes. Its
first try stopped in the script's ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

The sizing therefore runs in the hook for a round's own changes. The second
try sized the driver of ``net15582`` to a stronger buffer on the extracted
wires (4 pins over at SS before, 0 after), and the incremental route of its
2 nets stopped as every incremental route of the top has::

    [ERROR DRT-1231] Pin u_engine/u_solver/g_coef\[1\].pair\[18\]$_DFF_P_/SE does not have access point

The script removed the wire of that pin's net (the solver's scan enable, 102
pins) and routed again. That try stood at 456 violations at 70% of its first
pass when the kernel stopped it for memory (28 GB, beside the top's sign-off
run of ``signoff-12``). No further try was made, so
nothing reads this stage's result and ``make signoff`` leaves it out.

The top's clock tree
--------------------

The tree stage of ``layout-14`` was traced on ``cts.odb`` and by running the
stage's own commands again in memory on the placed database, which gave the
stage's lines exactly. The branch splits are not the cause of the later top
registers: without them the balance reads 337 ps, against 330 ps with them.
The cause is the tree builder's balancing. Its output held 66 delay buffers,
which pad every branch up to the slowest. The slowest was the point unit's
clock gates (1,192 registers at x 191 to 247 um), which the builder hung on
the west branch at x 112.5 um and reached through a wire buffer running
120 um back east. The padded branches then overshoot that target: registers
behind 1, 2, 3, 4 and 8 delay buffers averaged 320, 334, 344, 339 and 354 ps
at the builder's output, against 319 ps for the unpadded ones. The latest
top registers (the odd columns of ``u_store``, about 375 ps) sit behind 11
buffers and the gate, 4 of them delay buffers.

In the same in-memory trial, ``-clustering_unbalance_ratio 0.65`` in
``CTS_ARGS`` (the builder's default is 0.6) hung the point unit's gates on
the east branch, and the balance read 309 ps with no delay buffer ahead of
the trunk. The partition's pin came to 141.6 ps against 172.0 ps at the tree
stage, with 51 delay buffers against 66 and the worst register clock edge
unchanged at 51.2 ps. Ratios of 0.62, 0.68, 0.70 and 0.80 gave 330, 316,
316 and 322 ps, so the setting suits this placement and is not a robust
fix. It has not been through the flow.

Hand-off
--------

``make handoff`` ran on the top's final database (the repair stage's
result) and the partition's. The views of each mode and corner were written
in sessions of their own, with the AXI arcs of ``flow/top/axi_arcs.tcl``::

    AXI arcs: s_axi_aclk rises 337.0 ps after core_clk at the least load
    AXI arcs: 180 timing groups on 115 pins of .../etdfe_top_func_slow.lib
    handoff check: pass, 2 modules defined, 908 kit cells and macros, 1122 input pins with setup and hold in 6 Liberty files

``s_axi_aclk`` follows ``core_clk`` by 337.0, 248.8 and 199.5 ps at SS, TT
and FF in func, and by 402.1, 319.5 and 275.7 ps in shift, at the least
load of the table. ``make handoff-timing`` then read each functional view
as one cell of a chip-level netlist, under the integration notes'
constraints and the 800 ps budgets:

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - SS
     - +645.1 ps
     - +31.9 ps (``s_axi_awaddr[7]``)
     - +999.4 ps
     - +100.4 ps
   * - TT
     - +826.3 ps
     - +20.8 ps (``s_axi_wdata[10]``)
     - +1062.8 ps
     - +65.5 ps
   * - FF
     - +924.0 ps
     - +8.9 ps (``s_axi_wdata[10]``)
     - +1098.3 ps
     - +45.1 ps

The views carry no clock uncertainty, so the hold figures are 10 ps more
generous than sign-off's. ``make handoff-cases`` failed each of its four
bad inputs for the reason named.

What did not run
----------------

The top was not laid out again with the tree setting above or with a
working last repair, so its hold and slew misses stand in ``signoff-12``.
