layout-12: the top's clock tree changed on its routed database
==============================================================

``make top-final`` at 12 threads, on the routed database of ``layout-10``
(the same one that ``layout-11`` repaired), with the partition held as
built in ``layout-8``. Only the repair stage ran again. Its first round now
sources ``flow/top/clock_eco.tcl`` (commits ``a41d1a6`` and ``f1db836``)
before any repair, so that both repair rounds and the one route of every
net see the changed tree. Rebuilding the top from its tree stage would
have taken about four hours more, since the top's stage scripts are inputs
of every stage from the floorplan on.

Cause
-----

Sign-off of ``layout-11`` (``signoff-8``) left two clock items open. The
AXI divider's register took ``core_clk`` at the far end of the port's net,
100 um from the port, with an 83.7 ps edge at TT against 60. And the flat
insertion delay reached 399.6 ps at SS against 350. Reading the clock path
of the latest register showed a tree that zig-zags::

    core_clk (in)                 37.7 ps, 71 ps edge, 30.3 fF
    wire14627 (264 um)            delaybuf_52, delaybuf_53 (205 um)
    clkbuf_0_core_clk_regs (176 um) -> clkbuf_1_1_0 (211) -> clkbuf_1_1_1 (239)
    clkbuf_2_2_0 (276) -> max_length14630 (266) -> wire14629 (168)
    clkbuf_leaf_3 (22 um)         105 ps edge at its input
    u_engine/u_solver/convert_value[3]/CLK   346.4 ps

The tree builder's root sits in the middle of the spine, its second and
third levels go back east, and the western leaves hang off 100 to 150 um
wires from there. The builder had also put chains of delay buffers ahead
of the engine's clock gates to balance them against the partitions' pins,
and the repair after routing made some of those paths longer still.

Fix
---

The script works at SS on the extracted parasitics, with placement
estimates on the nets that it changes:

1. The divider's register gets a BUFx4f of its own beside it, fed from the
   port's net.
2. A delay buffer of the builder is taken out, its loads going to its
   input's net, where every register behind it is later than
   ``CLOCK_ECO_CAP`` (312 ps) and none would come earlier than 30 ps before
   the top's mean.
3. A leaf buffer or clock gate whose registers are still later than the cap
   moves to a load pin of an ungated branch within 50 um whose arrival
   brings its registers nearest the mean. Each branch takes one such load.
4. Buffers left without loads are taken out, since the router stops on a
   driver without guides.

The cap is the stage's own figure. On ``layout-11`` sign-off put the latest
register 7% later than this session did (399.6 ps against 373.5 ps), so
312 ps here stands for about 334 ps there.

The script's lines in the first round::

    Clock ECO, before: top registers on core_clk 42.5 to 373.5 ps, mean 288.6 ps, 486 over 312 ps, partition pin 124.6 ps
    Clock ECO, divider buffer: top registers on core_clk 41.3 to 373.1 ps, mean 288.2 ps, 465 over 312 ps, partition pin 124.2 ps
    Clock ECO, 9 delay buffers taken out: top registers on core_clk 41.3 to 373.1 ps, mean 286.6 ps, 143 over 312 ps, partition pin 124.2 ps
    Clock ECO, 9 leaves and gates moved, 3 buffers without loads taken out: top registers on core_clk 41.3 to 323.3 ps, mean 286.2 ps, 279 over 312 ps, partition pin 124.2 ps
    Clock ECO, extracted parasitics read again: top registers on core_clk 41.5 to 323.7 ps, mean 286.6 ps, 295 over 312 ps, partition pin 124.6 ps

Moving a leaf adds a load to a branch whose arrival was read without it, so
the figures after the moves came out later than each move expected, and
more registers lie just over the cap than before the moves (279 against
143). A second and third pass were tried in a session of their own on the
same database: each put its moved loads on branches whose estimates then
delayed everything behind them, and the latest register went back to
384.9 ps. The script makes one pass.

Three things went wrong on the way, each found in a run that stopped:

- ``est::estimate_parasitic_net`` crashed OpenROAD (SIGSEGV in
  ``computeAverageCutResistance``) in a session that had read the
  extraction but never estimated. Every repair session now estimates all
  nets once before reading the extraction, which replaces the estimate
  wherever there are wires. This also gives the nets that an earlier round
  changed, and that have no wire yet, an estimate instead of no wire at
  all.
- The resizer refused to start with nets changed outside it still waiting
  for their estimates (``[ERROR EST-0104] inconsistent parasitics
  state``). The script ends with a full estimate, reads the extraction
  again and estimates its own nets again.
- Both leaves of one branch moved away, and the route stopped at once::

      [ERROR DRT-0222] Pin wire14629/Y is not visited by any guide

  Buffers left without loads are now taken out (step 4).

An estimate of the port's net alone put the partitions' pins 23 ps later
than its extraction, so the port's net keeps its extracted parasitics in
the script. The estimate of a changed clock net is pessimistic in general,
which is why the figures are read again after the route below.

Build
-----

.. list-table::
   :header-rows: 1

   * - step
     - ``layout-11``
     - ``layout-12``
   * - slow round
     - setup -25.7 ps (43) before; 33 cells added, 33 resized
     - setup -26.8 ps (104) after the clock changes; 44 cells added, 19
       resized, 12 removed (9 delay buffers, 3 idle buffers)
   * - fast round
     - hold -13.0 ps (40) before; 176 hold buffers
     - hold -30.4 ps (86) before; 293 hold buffers
   * - route of every signal net
     - 0 violations, 502.5 mm, 810,240 vias, 1 h 41 min
     - 0 violations after 10 passes, 502.4 mm, 810,334 vias, 29.2 GB,
       2 h 15 min
   * - threshold swap
     - -16.8 ps before, +5.0 ps after, 163 cells
     - -21.0 ps (1 endpoint) before, +5.1 ps after, 8 cells
   * - figures after the stage
     - setup +5.0 ps at SS, hold +32.4 ps at SS and +7.4 ps at FF
     - setup +5.1 ps at SS, hold +25.7 ps at SS and **-9.3 ps at FF
       (3 endpoints)**

Result
------

Sign-off of this build (``signoff-9``) and the project's checks on it:

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout-11`` (``signoff-8``)
     - ``layout-12`` (``signoff-9``)
     - limit
   * - clock slew at TT
     - 83.7 ps at the divider's register, 6 pins over
     - 62.2 ps at ``u_regs/events_clear[1]``, 7 pins over
     - 60 ps
   * - latest top register, SS (``make clock-insertion``)
     - 399.6 ps
     - 360.7 ps, 274 pins over 350
     - 350 ps
   * - latest partition register, SS
     - 351.2 ps
     - 369.2 ps, 1,274 pins over 350
     - 350 ps
   * - partition clock pin, SS (flow extraction)
     - 125.4 ps
     - 142.0 ps
     -
   * - hold at FF
     - +7.4 ps
     - **-9.3 ps**, 3 endpoints in ``u_engine/u_control``
     - 0
   * - setup at SS
     - +5.0 ps
     - +5.1 ps
     - 0
   * - axi_clk and ``s_axi_aclk``, SS
     - 373.0 and 355.9 ps
     - 386.0 and 368.6 ps
     - 420 ps

The top's own tree gained 39 ps at its latest register and the divider's
register no longer has a slow edge. Two things went the other way.

The port's net was routed again with the divider's buffer on it, 179 um
against 165 um, and its extraction gives the far end a 142 ps edge at SS
instead of 99 ps. The trunk's first buffer now starts 14 ps later, and every
partition register is 17 ps later than in ``layout-11``. The clock script
kept the port's net as extracted, so it could not see this. The port's net
needs a strong buffer beside the port, so that its long wire is driven by a
buffer and not by the port's driving cell, and clock nets need routing
layers of their own.

Three control registers of the engine miss hold at FF. Their capture clock
comes 62 ps after the launch clock::

    u_engine/u_control/cancelling_q[1]/CLK           199.9 ps (launch)
    u_engine/u_control/cancel_count_q[4]/CLK         261.7 ps (capture)
    hold slack at FF                                  -9.3 ps

The fast round fixed hold with placement estimates on the changed clock
nets, and the route then gave other figures. The setup slack of these paths
is over 500 ps, so a hold buffer fits, but it needs a route of every net
again (about 2 h 30 min for the stage), which did not fit in this run.

Still to do, in the next run of the stage: a root buffer at the port, the
two wide leaves split for the slew, and a hold margin or a second fast
round for the moved branches. The checks that ran on this build:
``make utilization`` (pass, top 52.91%, SLVT 2.50%), ``make bus-plan``
(pass, 29 buses at the top), ``make scan-shift-top`` (pass, 32 of 32),
``make flat-timing`` (fail, the hold misses above) and ``make
clock-insertion`` (fail, above).
