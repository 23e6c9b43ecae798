signoff-3: first sign-off of the routed top
===========================================

The top of ``layout-3`` was routed (``make top-final``, 3 h 34 min of
detailed routing, 0 violations) on the partition views of ``layout-3``, and
``signoff run signoff/etdfe_top.toml`` was run on it in groups, each in a
folder of its own and all at once: ``--only timing`` (-j 4), ``layout``
(-j 3), ``decks`` (-j 2), ``logic`` (-j 2) and ``gatesim`` (-j 2). Bench,
coverage and mutants are the landing checks and were not repeated. The
project's own checks ran on the same databases, with the partition of
``layout-3``. No group gives a verdict for the whole top, and no row went
into ``runs/signoff.csv``. DRC took 50 minutes, the other groups 6 to 12.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - equiv, structure, crossings
     - pass (structure and crossings after the two entries below)
     - final netlist equal to the synthesised one with ``scan_en`` at 0
   * - gatesim
     - open; passes with the assertion change below, which is not landed
     - 14 runs on the synthesised and the final netlist
   * - rtl
     - open
     - 318 of 10,240 registers' next states differ, 292 registers
       without a partner
   * - size
     - open
     - 65,778 cells without buffers and ties, against 24,000
   * - placement, macros, grid, routing, antenna, power, LVS
     - pass (antenna N/A: the kit has no rules; LVS by tracing)
     - 76,706 cells, 512 mm of wire, 834,473 vias; 136.4 mW
   * - ir
     - open
     - VDD 8.84% (one row), VSS 1.29%, limit 2.5%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 42,286 timed endpoints, 6 exceptions over 8 endpoints
   * - slack
     - open
     - setup -30.8 ps at SS; hold -13.9 ps at FF in func, -500.6 ps at SS
       in shift
   * - clocks
     - open
     - mean arrival 334 ps (core_clk) and 355 ps (axi_clk) at SS; clock
       slew 89.4 ps at 10 pins; port skew 58.1 ps at FF, 1 register
   * - electrical
     - open
     - 8 pins over the slew limit, worst 0.357 ns on a clock leaf's input
   * - drc
     - pass
     - the deck on 116 of the die's 578 windows (50 min); 128,472 markers
       in 19 rules that stock blocks break too are not judged

The tool's own lines::

    fail setup/func/SS: -0.030846 ns (at least 0), u_engine/u_solver/word_issue[27]$_SDFFE_PP0P_/QN to u_engine/u_solver/u_reciprocal/divisor_seven[26]$_DFFE_PP_/D; 22 of 20992 endpoints miss, by 0.2291 ns in all
    fail hold/func/FF: -0.013903 ns (at least 0), s_axi_wdata[27] to u_regs/mem_wdata[27]$_DFF_P_/D; 28 of 20992 endpoints miss, by 0.1305 ns in all
    fail hold/shift/SS: -0.50057 ns (at least 0), scan_in[31] to u_regs/request_address[11]$_SDFF_PN0_/SI; 440 of 20992 endpoints miss, by 103.1 ns in all
    fail drop/VDD: 8.8431 % (at most 2.5), 61.9 mV at input909 (2.943, 62.37)
    fail synth/test=sustained: fails from seed3: %Error: table_read.sv:226: Assertion failed in etdfe_tb.dut.u_u_chain0.u_table_read: table_read: valid at stage 38 differs from stage 33 five cycles earlier

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make utilization``
     - pass: die 58.38% with 177,820 cells, top 53.33%, partition 53.23%;
       SLVT 1.44% of the die
   * - ``make scan-shift-top``
     - pass: 32 of 32 chains of the final netlists shift (111 s)
   * - ``make flat-timing``
     - fail: func setup -17.3 ps at SS (1 endpoint); func hold -24.1 ps at
       SS and -87.0 ps at FF (1,768 endpoints); shift hold -480.3 ps at SS
       and -326.1 ps at FF
   * - ``make clock-insertion``
     - fail: core_clk up to 400.3 ps at SS (4,729 pins over 350 ps, the
       latest in ``u_chain1``); axi_clk 236.1 to 340.4 ps and
       ``s_axi_aclk`` at 332.3 ps, within 420 ps
   * - ``make bus-plan``
     - fail: 20 figures of the 24 planned buses differ from the routed
       databases, and 6 buses over 60 um are not in the plan

What the misses come from
-------------------------

**Hold in shift mode.** The flow's constraints are those of the functional
mode, where the mux's test input is cut, so the flow never times the shift
clock of the AXI registers. The tree builder treats the mux's test input
as a sink of the core tree and put 21 delay buffers (``u_clock_mux/
delaybuf_4`` to ``delaybuf_24``, 17 ps each) ahead of it. In shift mode the
AXI registers take ``core_clk`` through that input at 855 ps, while the core
registers that feed them launch at about 240 ps::

    0.2676 ^ clkbuf_leaf_32_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    0.6245 ^ u_clock_mux/delaybuf_24_core_clk/Y (BUFx16f_ASAP7_75t_SL)
    0.6860 ^ u_clock_mux/u_mux/Y (AO22x1_ASAP7_75t_L)
    0.8551 ^ u_regs/s_axi_rdata[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

**Hold at FF in the functional mode.** The flow times both corners in one
session and gives the generated AXI clock the slow corner's latency at the
fast one too, so it leaves the paths between ``axi_clk`` and ``core_clk``
and the AXI ports to a repair after routing, which the top does not have
yet (``eco-1`` ran the stage on the partition only). Flat timing at FF
shows 1,768 endpoints, from the register file into the engine, up to
-87.0 ps.

**Drop.** Only the spine's lowest row, next to ``u_chain1``, is low: its
VDD rail sits at 0.638 V from the west end to x = 150 um and recovers in
the east column. Every other row is within 1.4%. The spine's M5 straps
stopped at the partition grid's 1.0 um halo, 0.5 um short of that rail, so
the rail had vias only where the east column's full-height straps cross
it. A floorplan trial with a 0.5 um halo puts 265 vias on M4 and M5 in that
band against 155, with the straps reaching down to 62.35 um.

**Insertion delay.** The partitions' registers reach 400 ps (the trunk to
their pins and the partition's own tree of up to 227 ps), and the top's
registers are balanced to them. The limit of 350 ps needs a shorter tree at
both levels, which no setting tried so far gives.

**Gate-level simulation.** From a random start the top's reset controller
needs three cycles before the partition sees its reset, and the partition's
RTL, which the top's simulation uses in place of the hardened block,
checked its table-read latency in those cycles. With the check starting at
the first reset (a flag in ``rtl/table_read.sv`` that is set while the
block is in reset), a second ``--only gatesim`` run passed all 14 runs.
The flag feeds only the assertion, but a synthesis of the changed RTL
numbers the nets of ``bilinear_interp`` differently, and a synthesis of the
unchanged RTL in the same scratch folder gives the built netlist byte for
byte. The change would therefore rebuild the partition from synthesis. It
was not landed, and waits for the partition's next change of its own.

**RTL proof.** 252 netlist registers and 40 RTL registers have no partner,
all in the engine, and their fan-out cannot be compared. The final netlist
equals the synthesised one, so the difference arises in synthesis; its
cause is not found yet.

Changes that followed
---------------------

- ``flow/top/pdn.tcl``: partition grid halo 0.5 um, for the next layout run
  of the top.
- ``signoff/etdfe_top.toml``: the unread address bits 1:0 listed under
  ``[[allow]]``, as the interface specification ignores them, and the two
  reset pins listed as ``[[crossing]]`` entries of the reset scheme. The
  structure and crossings checks then passed (``--only
  structure,crossings``).
- ``flow/top/clock_balance.tcl``: after the tree, the delay buffers ahead
  of the clock mux's test input are removed, and the input takes the core
  tree net within 100 um whose arrival puts the AXI registers' shift clock
  at the core registers' mean. Within 40 um there were only leaves, 119 ps
  later than wanted. A trial of the top's tree stage on a copy of its placed
  database (8 threads), timed in shift mode at SS with placement
  parasitics:

  .. list-table::
     :header-rows: 1

     * - figure
       - ``layout-3``
       - trial
     * - AXI registers' clock in shift mode, mean
       - 713.0 ps
       - 285.7 ps
     * - core registers' clock, mean
       - 326.4 ps
       - 334.7 ps
     * - worst hold in shift mode
       - -262.3 ps
       - +17.8 ps
     * - hold buffers after the tree
       - 2,314
       - 2,411

  The test input went to ``delaynet_59_core_clk``, 3 ps from the wanted
  arrival.

Not done: the assertion change in ``rtl/table_read.sv`` and the top's
repair stage after routing.

Correction to the flat figures
------------------------------

The flat-timing and clock-insertion figures above were made by a check
that set the network's path divider to the SPEF's. Every net whose flat
name holds a slash (``u_regs/_2481_``) then found no parasitics, and its
annotation report never ran, so it printed no misses. The -87.0 ps at FF
was one of its results: ``axi_clk`` reached ``u_regs`` at 104.6 ps in
place of 133.8 ps, and sign-off gives that path +31.4 ps. The check was
corrected in commit ``ec6f9f9`` and run again on the same databases:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - corrected
     - sign-off (top with views)
   * - func setup, SS
     - -17.3 ps
     - -48.2 ps, 22 endpoints
     - -30.8 ps, 22 endpoints
   * - func hold, SS
     - -24.1 ps
     - -64.3 ps, 1 endpoint
     - -63.3 ps, 1 endpoint
   * - func hold, FF
     - -87.0 ps, 1,768 endpoints
     - -13.9 ps, 30 endpoints
     - -13.9 ps, 28 endpoints
   * - shift hold, SS
     - -480.3 ps
     - -509.6 ps, 440 endpoints
     - -500.6 ps, 440 endpoints
   * - shift hold, FF
     - -326.1 ps
     - -344.2 ps, 468 endpoints
     - -341.2 ps, 466 endpoints
   * - core_clk insertion, SS
     - 400.3 ps, 4,729 pins over 350
     - 428.4 ps, 12,207 pins over 350
     -
   * - axi_clk insertion, SS
     - 236.1 to 340.4 ps
     - 288.2 to 406.2 ps
     - 406.2 ps at ``u_regs/mem_wdata[27]``
   * - ``s_axi_aclk`` port, SS
     - 332.3 ps
     - 386.0 ps
     - 386.0 ps

The worst flat setup path runs from ``scan_in[1]`` to a flop inside
``u_chain0``, where sign-off stops at the partition pin with -19.2 ps.
Hold at FF in the functional mode is therefore the AXI inputs alone, and
the paragraph on hold at FF above is wrong about the engine.
