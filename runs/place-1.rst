place-1: both levels placed at 1.0 GHz
======================================

``make chain-place``, ``make chain-views``, ``make top-place``, then
``make chain-timing`` and ``make top-timing`` (setup at SS, placement
parasitics from the platform's wire model, ideal clocks, 30 ps setup
uncertainty, 5% derates, scan ports present but chains not stitched), on the
RTL after the refit change (``bench-2``). Both levels are within the -50 ps
allowed at this stage. An earlier placement of the top, on an intermediate
engine RTL, read -45.6 ps and -1,038 ps.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - cells by threshold
   * - ``etdfe_chain``
     - 295.92 x 53.93
     - 67% of its core (cells, taps and SRAMs)
     - -11.5
     - -11.5
     - 1
     - LVT 30,431, RVT 17,622, SLVT 15
   * - ``etdfe_top``
     - 338.04 x 169.02 (2:1)
     - 52.6% of its core by the die rule (cells of both levels at
       synthesis and the 20 SRAMs)
     - -20.7
     - -424.4
     - 62
     - LVT 36,128, RVT 37,518, SLVT 0

Worst paths (``timing_slow.log``)::

  etdfe_chain
  u_farrow_delay/u_channel_envelope/c3[17]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  962.01  973.49  -11.49 (VIOLATED)
  etdfe_top
  u_engine/u_solver/g_lane[1].u_add/operand_q[18]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  953.87  974.57  -20.71 (VIOLATED)
  u_engine/u_solver/g_lane[1].u_add/operand_q[8]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  953.40  973.42  -20.03 (VIOLATED)
  u_engine/u_solver/convert_value[7]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)  953.41  972.29  -18.88 (VIOLATED)

Diagnosis. In the partition one Farrow endpoint, the envelope channel's C3
term (a Catmull-Rom combination followed by the first Booth row), misses by
11 ps; the rest has margin. At the top the misses sit in the solver's adder
operand registers: the path starts at the engine's solver chain select, a
register with high fanout behind about five buffers, and runs through the
operand multiplexer and the adder's exponent compare and alignment, about 20
cells. These are
the paths the engine's own unit timing had already shown within 30 ps of the
edge. Both are left for repair after the clock tree, which gains from real
clock arrivals, and for the engine's area work, which will shorten them.

The die follows from the first synthesis: 2 x 6,110 um2 of partition cells,
9,394 um2 of the top's cells and 7,874 um2 of SRAMs at 53% give a 55,640 um2
core, so 338.04 x 169.02 um for a 2:1 die, against the plan's 240 x 120. The
partition then gets the top's width less a 40 um east column, and its height
follows at the partition's own density.

Not checked at this stage: hold (no tree), clock insertion, congestion
(global routing not run). A rough IR estimate of the partition (20% toggle
on every input, about 159 mW) read 1.36% against its 0.5% share; the
workload's own activity has not been run yet.

Checks seen to fail once: ``scripts/check_floorplan.py`` passes on both placed
databases and reported 3 failures (exit 1) on a database with the capture
buffer turned the wrong way.

Supply connections. The floorplan check was then given two more items: every
supply pin of every cell and macro on its supply net, and every macro fixed
inside the core with no overlap. Its first run on the placed partition
failed::

  FAIL  chain: 3252 supply pins off their supply net (u_table_access/wire6377/VDD
        u_table_access/wire6377/VSS u_table_access/wire6376/VDD u_table_access/wire6376/VSS)
  ok    chain: 10 macros fixed inside the core, none overlapping

The buffers that repair adds during placement get no supply connection until
a later stage connects them. The flow now runs ``global_connect`` after
detailed placement (``flow/scripts/post_place.tcl``) at both levels. On the
partition placed again with it, the check reads ``0 supply pins off their
supply net`` and passes, the early sign-off still passes, and the worst slack
is unchanged at -11.5 ps. The top's placed database was not rebuilt with the
hook in this session.
