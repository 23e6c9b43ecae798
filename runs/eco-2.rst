eco-2: the repair stage in rounds of one corner, tried on the top
==================================================================

``flow/scripts/eco.tcl`` now takes a list of rounds (``ECO_ROUNDS``), each
with the corners that its sessions load and the repairs it makes. Without
the list there is one round with every corner, as in ``eco-1``. The top
runs a slow round (design, setup, hold) and then a fast round (hold), and
``flow/top/eco_sdc.tcl`` lifts the flow's hold cuts at the AXI ports and
from ``core_clk`` into ``axi_clk`` whenever one corner is loaded. With both
corners loaded OpenSTA gives ``axi_clk`` the slow corner's latency at the
fast corner too, which is why those cuts exist.

Two trials were run at 4 threads beside the top's detailed routing, each in
a memory cgroup, on copies of routed databases.

The top of ``layout-3``, slow round. Before the repair the session read the
same figures as sign-off did on that database (``signoff-3``)::

    Before repair, slow: setup worst slack -30.8 ps TNS -209.9 ps, hold worst slack -63.3 ps TNS -63.3 ps
    Before repair: endpoints failing setup 21, hold 1
    Before repair: pins over the slew limit 8, over the capacitance limit 0
    [INFO RSZ-0032] Inserted 7 hold buffers.
    Sizing round 1: 2 nets over the slew limit, 2 drivers sized up
    Repair: 22 cells added, 14 resized, 0 moved, 0 removed
    Repair: 75 nets to route again, 2 of them clock nets

Setup repair ended at +0.4 ps and hold at SS at +14.4 ps, both with
placement estimates on the changed nets. The routing session was stopped
by the trial's 16 GB cap 4 minutes in, at 14.2 GB: the detailed router on
the top needs about as much memory as the top's own routing (28.8 GB at
peak in ``layout-3``), so the top's repair can only run after its routing
stage, never beside it. The fast round has not run yet.

The partition of ``layout-3``, one round with both corners, to check that
the default path is unchanged: 253 hold buffers, 6 drivers sized up, 300
cells added and 32 resized, 630 nets to route again, against 307 cells
and 14 resized in ``eco-1``, whose constraints had the older reset budget.
Its routing session was stopped by a 10 GB cap, as intended.

Not done: a routed result of either trial. The first full use is the next
top run, where ``make top-final`` reads the repaired database.
