layout-15: a repair of the routed top in both modes
===================================================

``layout-14`` left the top with hold misses in func and shift, one net over
the slew limit, two V1.S.2 markers and clock insertion up to 402.4 ps
(``signoff-12``). Its repair stage mends hold in a round at FF and then
routes every net again, which moves the repaired paths, and no round times
the shift mode. This run adds a stage after it, ``make top-repair``
(``flow/top_repair.mk``, ``flow/top/repair_rounds.tcl``), which repairs the
routed database of ``layout-14`` in rounds of one corner and one mode each
and routes only the nets that the rounds changed. The partition and the
top's earlier stages are those of ``layout-14``.

The clock tree
--------------

The latest top registers were traced on the routed database at SS. The 480
registers over 364 ps (odd columns of ``u_engine/u_solver/u_store``) hung
behind ``delaybuf_23_core_clk_split``, a copy of a delay buffer that the
tree stage's split of wide nets had made, and a leaf buffer, about 68 ps
after the store's other registers. The tree runs from the port at x 335 um
west to ``clkbuf_0_core_clk`` at x 168 um and back east through three delay
buffers.

``flow/top/clock_pull.tcl`` takes the delay buffer nearest to the latest
register off its path, one at a time, while that register is over
``CLOCK_PULL_CAP`` (335 ps in the session), unless a register behind the
buffer would then come more than 45 ps before the mean. It then takes out
the delay buffer ahead of the partitions' trunk::

    Clock pull, before: top registers on core_clk 60.5 to 373.2 ps, mean 311.9 ps, 994 over 335 ps, partition pin 153.7 ps
    Clock pull: delaybuf_23_core_clk_split taken out, 19.8 ps, for u_engine/u_solver/u_store/g_row[4].g_column[5].g_word.word[20]$_DFF_P_/CLK at 373.2 ps
    Clock pull: delaybuf_25_core_clk taken out, 22.6 ps, for ... at 357.2 ps
    Clock pull: delaybuf_38_core_clk_split taken out, 20.0 ps, for u_engine/u_accumulator0/u_ring_y/word[12][27]$_DFF_P_/CLK at 347.2 ps
    Clock pull: delaybuf_23_core_clk taken out, 18.6 ps, for u_engine/u_control/g_chain[0].swaps_q[14]$_SDFF_PP0_/CLK at 342.8 ps
    Clock pull: delaybuf_61_core_clk taken out, 18.4 ps, for ... at 340.0 ps
    Clock pull, 5 delay buffers taken out of the top's tree: top registers on core_clk 60.5 to 333.3 ps, mean 302.8 ps, 0 over 335 ps, partition pin 153.7 ps
    Clock pull, 1 delay buffers ahead of the trunk taken out: top registers on core_clk 65.1 to 342.9 ps, mean 312.5 ps, 153 over 335 ps, partition pin 131.5 ps

The last line reads every top register about 10 ps later, because the root
net then takes a placement estimate. After the route, with extracted wires,
the latest top register was at 342.0 ps and the partition pin at 123.7 ps.

The rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - before
     - change
   * - 1, SS, func: clock pull, slew sizing
     - setup +5.0 ps, hold +16.2 ps, 4 pins over the slew limit
     - 6 delay buffers out, the driver of ``net15582`` one size up; setup
       -7.4 ps at 7 endpoints after
   * - 2, SS, func: setup and hold
     - setup -21.1 ps (19 endpoints), hold -32.2 ps (25)
     - 1 buffer, 44 cells resized (41 by threshold), 64 hold buffers
   * - 3, FF, func: hold
     - hold -27.3 ps (120 endpoints)
     - 769 cells added
   * - 4, FF, shift: hold
     - hold +15.0 ps
     - none
   * - 5, SS, shift: hold
     - hold +35.1 ps
     - none

The nets changed by the rounds were then routed once, with the wires
removed from the four clock nets that have a V1 cut at the two V1.S.2
markers of ``signoff-12`` and from the 18 scan enable nets of the solver's
coefficient registers (``flow/top/strip_wires.tcl``). The first try stopped
in its third pass::

    [ERROR DRT-1231] Pin u_engine/u_accumulator1/u_ring_x/word\[12\]\[17\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_engine/u_points/u_first_tree/_1219_/A does not have access point
    [ERROR DRT-1231] Pin u_engine/u_control/refit_count_q\[3\]$_SDFF_PP0_/D does not have access point

The script removed those three nets' wires and routed again: 3,192, 1,024,
963, 51, 1 and 0 violations after the six passes, each about 12 minutes
over the whole die, and the router changed the wires of 641 of the 77,469
nets that had kept theirs. The threshold swap changed 3 cells. The stage
took 1 h 52 min. An earlier two-route version of the stage, with a route
right after the clock changes, was stopped after that route had restarted
twice on DRT-1231 (on scan enable pins of ``g_coef[1].pair[18]`` and
``g_coef[7].pair[44]``).

Figures after the route, one corner and one mode a session::

    Figures in func at slow:  setup worst slack 5.0 ps, hold worst slack 35.2 ps, pins over the slew limit 0
    Figures in func at fast:  hold worst slack -17.5 ps TNS -148.3 ps, 21 endpoints
    Figures in shift at slow: hold worst slack 24.5 ps
    Figures in shift at fast: hold worst slack -20.2 ps TNS -68.5 ps, 4 endpoints

The 21 func misses are all in ``u_engine/u_control``, from ``refit_count_q``
to ``g_chain[0].refit_cycles_q``. Their capture clock passes
``delaybuf_24_core_clk``, whose output net took the loads of
``delaybuf_25_core_clk`` and now runs 135 um to the engine control's branch
(88.6 ps to ``clkbuf_2_2_0_core_clk_split`` at FF). Round 3 had timed that
net on its placement estimate, about 30 ps faster. The same net feeds the
test input of the clock mux, 105.4 ps at FF, which puts the register file's
clock in shift later than before.

A second pass
-------------

A second pass of hold rounds at FF on this routed result stopped in the
resizer each time::

    [ERROR EST-0104] inconsistent parasitics state

It stopped so with the input as routed, after a tie cell's threshold swap,
after that cell's net had lost its wire and taken an estimate, without
fillers in the input, and with the clock wires estimated on M5. The cause
was not found and the pass is not in the stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout-14`` (``signoff-12``)
     - ``layout-15``
   * - hold, func, FF
     - -22.1 ps, 64 endpoints
     - -17.5 ps, 21 endpoints
   * - hold, func, TT
     - -4.1 ps, 2 endpoints
     - met
   * - hold, shift, SS / TT / FF
     - -7.5 / -25.2 / -34.9 ps
     - -36.9 / -57.0 / -66.1 ps
   * - slew
     - 4 / 9 / 18 pins over at SS / TT / FF
     - 0
   * - core_clk insertion at SS (``make clock-insertion``)
     - 402.4 ps, 6,627 pins over 350 ps
     - 369.9 ps, 754 pins over 350 ps

The sign-off figures are from a run of ``signoff run --only
slack,electrical`` on this database and from ``signoff-13``; the insertion
delay is from ``make clock-insertion`` on that run's parasitics.

What the run shows
------------------

Taking a delay buffer out moves its loads onto its input's net, and where
the buffer was also a repeater the net becomes long and slow. The pull
should keep such a buffer, or replace it with a plain buffer, and the
rounds should time the changed clock nets on extracted wires, that is
after a route of the clock changes alone. That route costs another hour
on this top, and the stage's first version, which had it, restarted twice
on DRT-1231. Neither was tried again in this run.

The stage's scripts were edited after the run without changing what they
do for these settings (the wording of the round label, stripping made
optional, the second pass taken out of ``flow/top_repair.mk``).

Why the shift rounds missed the register file
---------------------------------------------

The shift rounds load the constraints in sign-off's shift mode, which holds
``scan_en`` at 1. The clock gates of ``axi_regs`` (``u_capture_gate`` and
the gates of ``chain_settings``) take ``scan_en`` on their test enable. A
session of ``sta`` on the top's synthesized netlist at SS, with those
constraints in shift, finds no clock at the registers behind them::

    Endpoint: u_regs/request_address[10]$_SDFF_PN0_
              (rising edge-triggered flip-flop)
    Path Group: unconstrained

and with ``unset_case_analysis [get_ports scan_en]`` added::

    Endpoint: u_regs/request_address[10]$_SDFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk

The same holds with propagated clocks and with clock gating checks on. On
the top's placed database, rebuilt from the same inputs with its scan
chains, an openroad session in shift at SS reports the path from
``scan_in[31]`` as unconstrained, and after ``flow/top/repair_sdc.tcl``::

    u_regs/request_address[10]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)   15.59   40.69   25.10 (MET)

The registers of ``u_engine/u_solver/u_store``, also behind clock gates,
appear among the worst hold endpoints of ``core_clk`` only after it. So
rounds 4 and 5 reported no hold violation on paths that sign-off times and
fails. Why sign-off's own session clocks these registers was not traced.

The stage was changed after this run, and has not run since:

- The rounds source ``flow/top/repair_sdc.tcl``, which leaves ``scan_en``
  free in shift, so that the shift rounds time both inputs of every
  register.
- The clock pull passes over a register that has no delay buffer left to
  take out and goes on with the next, where it stopped before, and its
  cap is 316 ps, derived in ``flow/top_repair.mk`` from this run's 342.0
  ps in the stage against 369.9 ps in flat sign-off.
- The nets with an M2 vertex within 0.3 um of a V1.S.2 marker lose their
  wires ahead of the route too.
- The pull keeps a delay buffer whose removal would leave its input's net
  over 80 um (``CLOCK_PULL_SPAN``), so that the error of the net's
  placement estimate stays within the hold margin.

A trial of the changed pull on the tree stage's database of the rebuild
(cap 320 ps, clock nets on placement estimates, no later rounds) first
stopped after 14 buffers::

    Error: cp.tcl, 12 TypeError in method 'estimate_parasitic_net', argument 1 of type 'Net const *'

A bypass had destroyed a net that an earlier bypass had put on the list
of nets to estimate again. With the list kept current, the trial was run
with three span caps:

.. list-table::
   :header-rows: 1

   * - span cap
     - taken out
     - latest top register after the pull
     - registers over 320 ps
   * - none (the first trial, stopped)
     - 14
     -
     -
   * - 150 um
     - 29
     - 353.9 ps
     - 2,841
   * - 80 um
     - 31
     - 348.7 ps
     - 4,819
   * - 60 um
     - 25
     - 360.9 ps
     - 5,163

At 80 um the pull kept ``delaybuf_24_core_clk``, ``delaybuf_25_core_clk``
and five others, and its latest register came earliest of the three. The
stage uses 80 um, and no route between its rounds, which would cost
another whole-die incremental route::

    Clock pull, before: top registers on core_clk 63.3 to 377.7 ps, mean 332.9 ps, 6311 over 320 ps, partition pin 171.5 ps
    Clock pull, 31 delay buffers taken out of the top's tree: top registers on core_clk 63.3 to 348.7 ps, mean 315.8 ps, 4819 over 320 ps, partition pin 171.5 ps

These are tree-stage estimates and say nothing of the routed result.
