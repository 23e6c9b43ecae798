signoff-2: the partition with the new clock tree
================================================

``signoff run signoff/etdfe_chain.toml -j 4 --record`` on the routed
partition of ``layout-3``, both modes at SS, TT and FF, 44 minutes beside
the top's global and detailed routing. It ended with SIGNOFF FAIL: 23
checks pass, slack, clocks and electrical stay open under their pending
rows, and ir failed only because its pending row had nothing left to
cover. That row is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-1``
     - ``signoff-2``
     - limit
   * - setup at SS, func
     - -34.4 ps, 18 endpoints
     - -54.6 ps, 42 endpoints
     - 0
   * - output setup at SS
     - -22.4 ps
     - +0.4 ps
     - 0
   * - hold at FF
     - -14.8 ps, 52 endpoints
     - +9.8 ps
     - 0
   * - mean register clock arrival at SS
     - 278.5 ps
     - 184.5 ps
     -
   * - port-register skew at SS
     - 107 ps, 82 of 505 registers
     - 53.1 ps, 5 of 504 registers
     - 50 ps
   * - clock slew at TT
     - 178 ps, 31 registers over
     - 46.5 ps
     - 60 ps
   * - pins over the slew limit at SS
     - 177
     - 74
     - 0
   * - outputs over their load
     - 1
     - 0
     - 0
   * - static drop on VDD
     - 0.689%
     - 0.466%
     - 0.5%
   * - power, sustained workload
     - 66.3 mW
     - 65.2 mW
     -

The tool's own lines::

  fail setup/func/SS: -0.05457 ns (at least 0), rst_n to u_capture_unit/g_ring[0].u_entry_gate/u_gate/ENA; 42 of 10918 endpoints miss, by 0.8439 ns in all
  fail port_skew/func/SS/core_clk: 0.053122 ns (at most 0.05), u_cordic_vector/carry_flags[0][12]$_SDFF_PP0_/CLK at 0.2376, mean 0.1845; 5 of 504 port registers over
  fail slew/func/SS: 74 pins over; worst u_table_access/place6003/A 0.3913 ns (at most 0.32), u_table_read/corners[86]$_SDFF_PN0_/SE 0.3891 ns (at most 0.32)
  pass drop/VDD: 0.46614 % (at most 0.5), 3.26 mV at u_delay_memory/u_macro (78.7, 45.024)

Diagnosis. The shallower tree fixed hold, output setup, clock slew and the
drop, and cut the port skew to 3 ps over its limit. Setup got worse on the
one kind of path that was already failing: ``rst_n`` enters with 500 ps
used outside, is inverted and buffered out to every clock gate of the
capture unit, whose enables include the reset, and the flow's repair after
global routing left -36.7 ps there. The five worst paths in the report all
end at those gates; the other 37 failing endpoints were not listed. The
gate checks its enable at its own clock pin, which the tree reaches at
109 ps, while the input budget counts from the register nearest the mean
arrival, at 200 ps, so each such path loses 91 ps against a path to a
register::

            0.0028    0.2002 ^ u_table_access/wr1_data[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            0.5000    0.7002 ^ input external delay
                      1.0931   data arrival time
            0.0009    1.1089 ^ u_capture_unit/g_ring[0].u_entry_gate/u_gate/CLK (ICGx1_ASAP7_75t_L)
                     -0.0546   slack (VIOLATED)

A register on the reset inside the partition, a smaller share of the cycle
for the top's reset wire, or a budget counted from the gates' own arrival
would remove the miss, and each changes the partition's inputs or their
constraints. The slew misses are scan enables of the table registers
next to the SRAM row and repair nets there, which routing lengthened after
the last repair. A repair stage after routing is the next work for them.

Mutants: 96.7% (93.3% by the design's own bench), DRC clean on the judged
rules with 45,886 markers of rules that stock blocks break too. The project's
scan shift simulation on the routed netlist is in ``layout-3``.
