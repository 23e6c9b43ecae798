eco-3: the partition's last setup misses, by threshold swap after the repair
===========================================================================

``signoff-6`` left two observation inputs of the partition at -1.9 ps of
setup at SS. Each path runs from its port through the input buffer and six
hold buffers to its register in the capture unit, and all six were there
before the repair after routing, from the hold repair of the tree and
global-route stages. With the propagated clock that the port budget
is counted from, the same two endpoints have 23 ps of hold slack at FF, so
the paths carry more hold delay than they need.

Two trials were run at 4 threads on copies of the ``layout-6`` databases,
beside the top's detailed routing, so that the main build was not touched.

First trial: repair rounds by mode
----------------------------------

The repair after routing times with the flow's constraints, where
``scan_en`` is free, and its worst paths were ``scan_en`` paths that
sign-off does not time. We gave ``ECO_ROUNDS`` a mode, repaired setup and
the drive limits in a round timed in the functional mode, and then hold in
a round with ``scan_en`` free::

    Before repair, slow: setup worst slack -9.9 ps TNS -21.0 ps, hold worst slack 32.0 ps TNS 0.0 ps
    Repair: 43 cells added, 9 resized, 0 moved, 0 removed
    ...
    [INFO RSZ-0032] Inserted 273 hold buffers.
    Repair: 279 cells added, 0 resized, 0 moved, 0 removed

Sign-off's slack check on that result still gave -2.1 ps at
``obs_q[2]``. The setup repair keeps every buffer, so it could not take a
hold buffer off these paths, and it did not size them. The rounds by mode
cost a second routing pass and gained nothing, so they were dropped.

Second trial: threshold swap
----------------------------

A buffer in SLVT has the footprint and pins of its LVT or RVT twin, so a
swap leaves the routed wires as they are. ``flow/scripts/eco.tcl`` now has
a session after the repair rounds (``ECO_SWAP_MODE``) that is timed in the
functional mode as sign-off times it, walks each path with less than 5 ps
of setup slack, and makes its buffers SLVT one at a time until the path has
5 ps. A swap is undone if the endpoint's hold slack at any corner falls
under 10 ps. Only buffers that drive one pin are taken, so no other path
changes. The 5 ps covers the difference between the flow's extraction and
sign-off's, which was 1 ps on these paths.

It ran on the repaired database of ``layout-6`` itself, which is what the
stage feeds it when ``make`` runs it::

    Before swap, slow: setup worst slack -1.3 ps TNS -1.3 ps, hold worst slack 39.1 ps TNS 0.0 ps
    Swap path to u_capture_unit/observed_q[2]$_DFF_P_/D: setup slack -1.348144 ps
      now 11.117552 ps, hold 18.602009 ps
    ...
    Threshold swap: 8 buffers made SLVT
    After swap, slow: setup worst slack 5.3 ps TNS 0.0 ps, hold worst slack 39.1 ps TNS 0.0 ps
    After swap, fast: setup worst slack 93.3 ps TNS 0.0 ps, hold worst slack 10.1 ps TNS 0.0 ps

The swapped database then went through the final stage and the views at
4 threads, and ``signoff run`` with every check ran on it from a separate
checkout, whose pending list had the partition's setup row taken out::

    PASS  slack        36 of 36 items passed, 171 s
    SIGNOFF PASS etdfe_chain: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-6``
     - this trial
   * - setup at SS, func
     - -1.9 ps, 2 endpoints
     - +4.7 ps (``obs_i[5]``)
   * - hold at FF
     - +10.5 ps
     - +10.5 ps
   * - port-register skew
     - 31.6 ps
     - 31.6 ps
   * - static drop on VDD
     - 0.466%
     - 0.466%
   * - power, sustained workload
     - 65.1 mW
     - 65.1 mW

The lock check was not applicable there, because that checkout has no copy
of the locked limits beside it; the limits file itself is the one in
``signoff/``. This is a trial, not the partition that ``make`` builds. The
swap is now a step of the repair stage (``ECO_SWAP_MODE`` in
``flow/chain/config.mk``), but the next build of the partition also has the
clock trees of ``clock-2``, so its paths will differ, and its own sign-off
run decides. The top does not use the swap yet, because its repair rounds
load one corner each and the swap needs both to keep hold.
