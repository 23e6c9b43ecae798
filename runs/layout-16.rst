layout-16: both levels rebuilt, and the top's repair stage with a route of its clock changes
===========================================================================================

The build machine was replaced and ``build/`` started empty. ``make
chain-views`` (8 threads, 1 h 45 min) and then ``make top-final`` (12
threads, 4 h 55 min) rebuilt both levels from the checkout at commit
``32afaa6``, whose RTL, constraints and flow up to the top's post-route
repair are those of ``layout-14``; the later commits change only the stage
of ``make top-repair``, its scripts and the documents. ``make top-repair``
then ran with the stage of commit ``87e8ec5``, changed for the causes that
``layout-15`` found, and its rounds after the first route were resumed by
hand with the fix of commit ``590fd98``.

The rebuild
-----------

Both levels repeat ``layout-14`` at every figure that was compared:

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout-14``
     - rebuild
   * - partition cells at synthesis
     - 45,685
     - 45,685
   * - partition wire after global route
     - 326.0 mm
     - 326.0 mm
   * - partition violations after the first detailed-route pass
     - 14,221
     - 14,221
   * - partition after its repair
     - setup +2.6 ps (SS), hold +11.9 ps (FF)
     - setup +2.6 ps (SS), hold +11.9 ps (FF)
   * - top wire after global route
     - 622.5 mm
     - 622.5 mm
   * - top violations after the first detailed-route pass, and at the end
     - 23,714 and 0
     - 23,714 and 0
   * - top repair stage (``make top-eco``), before repair
     - setup -6.9 ps, hold -42.6 ps at SS; clock ECO before 62.4 to
       373.8 ps, mean 324.1 ps
     - the same
   * - top repair stage, after repair
     - setup +5.0 ps and hold +16.2 ps at SS, hold -22.1 ps (TNS -505.0
       ps) at FF
     - the same

A run of ``signoff run signoff/etdfe_chain.toml --only slack -j 4`` on the
rebuilt partition gave 36 of 36 items, setup +0.3 ps and hold +12.5 ps, as
in ``signoff-10``; that run's parasitics serve the flat checks below. The
partition's sign-off of ``signoff-10`` stands for it.

The repair stage
----------------

``make top-repair`` repairs the routed database of the top's own repair
stage (``build/flow/top/eco.odb``) in rounds of one corner and one mode
each, as in ``layout-15``, with four changes:

- The rounds source ``flow/top/repair_sdc.tcl``, which leaves ``scan_en``
  free in shift, so that the shift rounds see the registers behind clock
  gates.
- A route of the nets that round 1 changed runs before round 2, so that
  the rounds time the clock nets that the pull merged on extracted wires.
- The clock pull passes over a register with no delay buffer left instead
  of stopping, its cap is 316 ps in the session, and it keeps a delay
  buffer whose removal would leave a net over 160 um.
- ``flow/top/repair_clock.tcl`` moves the clock gate of
  ``u_engine/u_solver/u_store/g_row[2].g_column[3]`` and the OAI22 east of
  it one site east ahead of the pull. The V1.S.2 marker of ``signoff-13``
  lies between the router's V1 on that gate's CLK pin and a V1 inside the
  ICGx8DC cell, 10 nm and 18 nm apart at the corners against 23 nm (read
  from the GDS of the rebuild); routing the net again in ``layout-15`` put
  the same cut back.

Round 1 at SS, the clock pull::

    Clock pull, before: top registers on core_clk 60.5 to 373.2 ps, mean 311.9 ps, 3047 over 316 ps, partition pin 153.7 ps
    Clock pull, 13 delay buffers taken out of the top's tree: top registers on core_clk 60.5 to 334.9 ps, mean 300.9 ps, 1940 over 316 ps, partition pin 153.7 ps
    Clock pull: kept for the floor or the span delaybuf_24_core_clk
    Clock pull: 1940 registers over the cap with no delay buffer left to take out
    Clock pull, 1 delay buffers ahead of the trunk taken out: top registers on core_clk 65.1 to 344.6 ps, mean 310.6 ps, 2673 over 316 ps, partition pin 131.5 ps

The first five buffers are those of ``layout-15``. Two trials of the pull
alone on the same database and parasitics, in sessions of their own, show
what holds the rest: with the span cap at 260 um ``delaybuf_24_core_clk``
stayed, for the floor; with the floor at 75 ps it came out and the latest
register came to 337.0 ps, later than with it in. The tree's remaining
delay to the latest registers is in the path itself (the trunk runs west to
``clkbuf_0_core_clk`` at x 168 um and back east), not in delay buffers.

An earlier start of this stage, with the span cap at 150 um, kept
``delaybuf_25_core_clk`` (its removal merges nets of 154 um) and stopped at
344.3 ps before the trunk; it was stopped in its first route.

The route of round 1's changes (the 23 nets that it changed, the nets
near the two markers of ``REPAIR_STRIP_POINTS`` and the 18 scan enable nets
of the solver's coefficient registers) stopped in its third pass::

    [ERROR DRT-1231] Pin u_engine/u_points/u_first_tree/_1219_/A does not have access point
    [ERROR DRT-1231] Pin u_engine/u_control/refit_count_q\[3\]$_SDFF_PP0_/D does not have access point

the same pins as in the route of ``layout-15``. The script removed those
two nets' wires and routed again: 1,290, 756, 728, 2, 1, 1 and 0
violations after its seven passes, and it changed the wires of 483 of the
78,180 nets that had kept theirs.

Round 2 then stopped at the start of the resizer::

    [ERROR EST-0104] inconsistent parasitics state

The route step fills the database that it writes, and the rounds before
had only run on databases without fillers. A session of the round's step on
a copy of the routed database stopped the same way; the same session with
``remove_fillers`` followed by a full placement estimate and the
extraction read again ran on and repaired setup. The stage's steps now run
``flow/top/repair_eco.tcl``, which wraps ``flow/scripts/eco.tcl`` so
(commit ``590fd98``). The stage was then resumed by hand from the routed
database of its first route, with the rounds after it, no wires removed
(the stage removes them only ahead of its first route) and the same
settings otherwise (``make top-repair`` runs all of it in one go; that
has not run since).

The rounds after the route::

    Repair round 1: setup and hold at slow in func
    Before repair, slow: setup worst slack -10.8 ps TNS -62.1 ps, hold worst slack 15.4 ps TNS 0.0 ps
    Repair: 0 cells added, 9 resized, 0 moved, 0 removed
    Repair round 2: hold at fast in func
    Before repair, fast: setup worst slack 270.3 ps TNS 0.0 ps, hold worst slack -17.4 ps TNS -365.4 ps
    Repair: 583 cells added, 0 resized, 0 moved, 0 removed
    Repair round 3: hold at fast in shift
    Before repair, fast: setup worst slack 977.1 ps TNS 0.0 ps, hold worst slack -78.1 ps TNS -2701.7 ps
    Repair: 266 cells added, 0 resized, 0 moved, 0 removed
    Repair round 4: hold at slow in shift
    Before repair, slow: setup worst slack 945.8 ps TNS 0.0 ps, hold worst slack -5.6 ps TNS -10.9 ps
    Repair: 2 cells added, 0 resized, 0 moved, 0 removed

(numbered from 1 in the resumed part; they are rounds 2 to 5 of the
stage). With ``scan_en`` free, the shift round at FF found 133 endpoints
short of hold by up to 78.1 ps, where ``layout-15``'s found none.

The route of the rounds' changes stopped twice on DRT-1231, on pins that
no round touched, and the script removed each named net's wire and routed
again::

    [ERROR DRT-1231] Pin u_engine/u_control/refit_count_q\[7\]$_SDFF_PP0_/SE does not have access point
    [ERROR DRT-1231] Pin u_engine/u_accumulator1/u_ring_x/word\[12\]\[17\]$_DFF_P_/SI does not have access point

The second pin also stopped the route of ``layout-15``. The third try ran
2,020, 525, 504, 24 and 0 violations after its five passes and changed the
wires of 473 of the 77,471 nets that had kept theirs. The threshold swap
took setup at SS from -7.9 ps (6 endpoints) to +5.5 ps with 35 cells. The
resumed part took 7,604 s, and round 1 with its first route about 1 h 45
min (one restart on DRT-1231).

The stage's own figures after the route, one corner and one mode a
session, with ``scan_en`` free in shift::

    func, slow:  setup worst slack 5.5 ps, hold worst slack 33.6 ps, pins over the slew limit 0
    func, fast:  hold worst slack 13.8 ps
    shift, slow: hold worst slack 33.6 ps
    shift, fast: hold worst slack 13.8 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout-15`` (``signoff-13``)
     - ``layout-16`` (``signoff-14``)
   * - setup at SS, func
     - +5.0 ps
     - +5.5 ps
   * - hold, func, SS / TT / FF
     - +35.2 / +4.8 / -17.5 ps (21 endpoints at FF)
     - +33.6 / +22.7 / +13.8 ps
   * - hold, shift, SS / TT / FF
     - -36.9 / -57.0 / -66.1 ps
     - +33.6 / +22.7 / +13.8 ps
   * - slew
     - 0 pins over
     - 0 pins over (worst 298.3 ps at FF against 320)
   * - DRC
     - 1 marker of V1.S.2
     - pass (the deck's 116 of 578 windows)
   * - core_clk insertion at SS (``make clock-insertion``)
     - 369.9 ps, 754 pins over 350 ps
     - 369.8 ps, 1,956 pins over 350 ps (the latest in
       ``u_engine/u_solver/u_store`` and ``u_engine/u_points``)
   * - ``make flat-timing``
     - FAIL: hold at FF -17.5 ps in func, -69.9 ps in shift
     - PASS: setup +5.5 ps at SS; hold +31.0 ps at SS and +11.2 ps at FF in
       both modes
   * - ``make scan-shift-top``
     - 32 of 32 chains
     - 32 of 32 chains
   * - SLVT share (``make utilization``)
     - top 3.09%, die 1.80%
     - top 3.08%, die 1.79%

The timing and electrical figures are from ``signoff run --only
slack,electrical -j 12`` on the repaired database and from ``signoff-14``;
the own checks ran on the parasitics of the first of these runs.

What the run shows
------------------

With the merged clock nets timed on extracted wires, hold closed: the FF
round in func found 59 endpoints short by up to 17.4 ps, where
``layout-15``'s found 120 short by up to 27.3 ps on estimates, and no
endpoint misses after the last route. With ``scan_en`` free, the shift
round at FF saw and repaired the register file's paths.

Clock insertion did not move: 369.8 ps against 369.9 ps in ``layout-15``,
and more pins are over 350 ps (1,956 against 754); why more are over was
not traced. In the session the pull left the latest top register at 334.9
ps before the trunk's delay buffer came out and 344.6 ps after, and the
trials above show that the remaining delay buffer on that path does not
help. The limit is the shape of the top's tree, not the pull's cap.
