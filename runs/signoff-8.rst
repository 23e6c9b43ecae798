signoff-8: the top of layout-11
==============================

``signoff run signoff/etdfe_top.toml -j 10 --record`` on the final
database of ``layout-11``, with the partition of ``layout-8`` (signed off
in ``signoff-7``). The first run of the command took 26 minutes and ended
in SIGNOFF FAIL only because five pending rows no longer failed::

    fail pending/*: nothing fails under the pending row etdfe_top:slack: remove the row
    SIGNOFF FAIL etdfe_top (not signed off): 23 passed; failed: ir, slack, electrical, levels, record; open: size, clocks

Those rows (slack, electrical, IR drop, levels, record) and the rows of
flat timing and the bus plan, whose checks passed on this build, were
taken out of ``signoff/pending``, and the command was run again from the
start. It is the top's first whole sign-off run::

    PASS  slack        37 of 37 items passed
    OPEN  clocks       11 of 13 items passed
            fail slew/func/TT: 83.693 ps (at most 60), u_divider/divided$_SDFF_PP0_/CLK; 6 of 10236 pins over
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN etdfe_top (not signed off): 27 passed; open: size, clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-3`` (``layout-3``)
     - ``signoff-8`` (``layout-11``)
     - limit
   * - setup at SS, func
     - -30.8 ps, 22 endpoints
     - +5.0 ps (engine accumulator ring)
     - 0
   * - hold at FF, func
     - -13.9 ps, 28 endpoints
     - +7.4 ps (``s_axi_awaddr[12]``)
     - 0
   * - hold at SS, shift
     - -500.6 ps, 440 endpoints
     - +32.4 ps
     - 0
   * - slew, capacitance
     - 8 pins over
     - 0 pins over
     -
   * - clock slew at TT
     - 
     - 83.7 ps at the divider's register, 6 pins over
     - 60 ps
   * - port-register skew at SS, core_clk and axi_clk
     - 
     - 38.0 ps and 67.7 ps
     - 50 ps and 100 ps
   * - static drop, VDD and VSS
     - 8.84% and 1.29%
     - 1.26% and 1.29%
     - 2.5%
   * - power, sustained workload
     - 136.4 mW
     - 135.8 mW
     -
   * - mutants, all and control
     - 
     - 100% and 95%
     - 85% and 70%
   * - cells without buffers and ties
     - 65,778
     - 65,715
     - 24,000

The project's own checks on the same build and on this run's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - pass; func setup +5.0 ps at SS, func hold +7.4 ps at FF, shift hold
       +31.1 ps at SS and +7.4 ps at FF
   * - ``make clock-insertion``
     - fail; core_clk up to 399.6 ps at SS, 212 pins over 350 ps, all
       engine registers behind the top's clock gates; partition registers
       up to 333.8 ps; axi_clk up to 373.0 ps and ``s_axi_aclk`` 355.9 ps,
       within 420
   * - ``make scan-shift-top``
     - pass, 32 of 32 chains (116 s)
   * - ``make utilization``
     - pass; top 52.89%, partition 52.92%, die 58.08% of the core; SLVT
       2.74% at the top, 1.62% over the die
   * - ``make bus-plan``
     - failed once on the AXI write data (4 repeaters a bit against
       1 +- 2, the fast round's hold buffers); the top's figures were set
       from this database, and it passes on both levels

The IR drop row of ``signoff-3`` came from a VDD rail that had no via west
of the east column. The partition grid's 0.5 um halo, in the flow since
``layout-5``, connects it, and the drop on VDD is now 1.26%.

Still open: the top's size (an architecture matter), the clock slew at the
divider's register and five leaf pins at 60.4 to 61.1 ps, and the flat
insertion delay of the engine's gated registers. The first run's figures
and this run's are the same to the digit, since both read the same build.
