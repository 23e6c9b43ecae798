layout-11: the top's repair with one routing of every net
=========================================================

``make top-final`` at 12 threads, on the routed database of ``layout-10``,
with the partition's stages held as built (``make -o`` on its abstract).
Only the repair stage after routing ran again, because its script and its
settings in ``flow/flow.mk`` were the only inputs that changed (commits
``480821a`` and ``e65382f``). The stage now places the repairs of both
rounds on the routed database first and then routes every signal net of
the top once from its guides (``ECO_ROUTE = whole``), because the
incremental route after the repair stopped on DRT-1231 in every try of
``layout-9`` and ``layout-10``.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - slow round (design, setup, hold at SS)
     - setup -25.7 ps (43 endpoints) and hold -71.1 ps (1) before; 33 cells
       added, 33 resized, 153 nets to route; +0.2 ps and +10.2 ps
       estimated after
     - 4 min
   * - fast round (hold at FF), on the slow round's placement
     - hold -13.0 ps (40 endpoints) before; 176 hold buffers, 352 nets to
       route; +10.0 ps estimated after
     - 2 min
   * - detailed route of every signal net
     - 74,779 wires removed, guides kept; 24,225 violations after the first
       pass, 0 after the ninth; 502.5 mm, 810,240 vias, 29.0 GB at peak
     - 1 h 41 min
   * - threshold swap (resizer, thresholds only)
     - setup -16.8 ps (19 endpoints) before, +5.0 ps after; 163 cells
       swapped
     - 1 min
   * - final stage (fill, report, GDS)
     - 75,201 cells and 10,792 um2 of cells at the top, 52.89% of its
       core (``make utilization``)
     - 5 min

The fast round timed its hold with the extraction of the slow round's
placement, in which the 153 nets that the slow round changed had no wire.
Those nets were timed without wire load at FF, which can only add hold
buffers, not leave a miss.

Timing after the whole route
----------------------------

The route laid the same guides as the route stage of ``layout-10`` and
ended with no violation, but setup moved by far more than the 7 ps that
such a route had cost elsewhere. The slow round had repaired to +0.2 ps
with placement estimates on its own nets and extracted wires on all
others. Every net then got a new wire::

    Before swap, slow: setup worst slack -16.8 ps TNS -92.8 ps
    Before swap: endpoints failing setup 19

All 19 endpoints are in the engine's accumulator rings and solver lanes,
as before the repair. The stage's buffer swap, which served the partition
in ``eco-3``, found no buffer that drives a single pin on these paths, and
the next walk along a path's points crashed OpenSTA in the session of two
corners::

    sta::Path::prevArc(sta::StaState const*) const
    Error: eco.tcl, 800 child killed: SIGABRT

With ``ECO_SWAP_METHOD = repair`` (commit ``e65382f``) the swap runs the
resizer with threshold swaps as its only move, and the step fails if any
cell changed more than its threshold or was added or removed::

    [INFO RSZ-0051] Resized 163 instances: 0 up, 0 up match, 0 down, 163 VT
    Threshold swap: 163 cells swapped
    After swap, slow: setup worst slack 5.0 ps TNS 0.0 ps

The stage was taken up again by hand from its routed database
(``5_eco_routed.odb``) and the extraction of it, with the steps that the
committed script runs after them (swap, report, figures at each corner).
The steps before were not run again, since their script is unchanged. The
stage's stamp was then written by ``make`` from the committed script, so
the final stage took the result.

The repair stage's own figures, one corner a session, with the flow's
constraints (``scan_en`` free and the AXI hold cuts lifted)::

    After repair, slow: setup worst slack 5.0 ps TNS 0.0 ps, hold worst slack 32.4 ps TNS 0.0 ps
    After repair, fast: setup worst slack 269.3 ps TNS 0.0 ps, hold worst slack 7.4 ps TNS 0.0 ps
    After repair: pins over the slew limit 0, over the capacitance limit 0

What did not run: the stage's DRT-1231 retry (no error came), and any
comparison of the swapped cells' leakage against the cells before.

Trial after the build: a buffer for the divider's clock
-------------------------------------------------------

Sign-off of this build (``signoff-8``) left the clock slew at the AXI
clock divider's register at 83.7 ps at TT against 60. That register takes
``core_clk`` straight from the port's net, about 100 um from the port. A
trial round after the swap gave it a BUFx16f beside the port, on a copy
of the stage's databases, outside the committed flow::

    Repair: 1 cells added, 0 resized, 0 moved, 0 removed
    Repair: 2 nets to route again, 2 of them clock nets

The incremental route of those two nets left 842 violations after its
first pass and 727 after its second, and the third stopped again::

    [ERROR DRT-1231] Pin u_engine/u_accumulator1/u_ring_x/word\[3\]\[0\]$_DFF_P_/SE does not have access point

So even two changed nets make the top's incremental route fail, and the
trial was dropped. The slew stays open in ``signoff/pending``. The fix
belongs in the top's clock scripts at the tree stage, where the divider
can be fed from a buffer at the port before routing.
