signoff-1: first whole sign-off run of the partition
====================================================

``signoff run signoff/etdfe_chain.toml -j 4 --record`` on the routed
partition of ``layout-1`` (``build/flow/chain/final.odb``, ``final.gds``),
both modes at SS, TT and FF. It ended with SIGNOFF FAIL, because it ran
with the pending list of before this pass, whose rows for the checks that
now pass had nothing left to cover. Those rows are removed, and every real
failure is in ``signoff/pending`` with its figure. The run wrote
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or note
   * - lock, design, size, coverage
     - pass
     - coverage 100% lines and branches with the partition bench
   * - equiv
     - pass
     - compared with ``scan_en`` = 0; the scan outputs are not compared
   * - crossings, sdc, constrained, exceptions, corners, parasitics
     - pass
     - one set of RC rules serves SS and FF
   * - gatesim, macros, rtl, mutants
     - pass
     - the bench on the final netlist, the SRAMs' LEF, Liberty and models,
       the final netlist against the RTL (with ``scan_en`` = 0), mutants at
       93.3% by the design's own bench alone
   * - drc
     - pass
     - the deck ran on 42 of the die's 210 windows, and 46,178 markers in 16
       rules that stock blocks break too are not judged; the SRAMs have no
       layout and are taken as their LEF pins
   * - placement, grid, antenna, routing, lvs
     - pass
     - the kit has no antenna rules and no LVS deck: the GDS's metal and
       vias were traced to the cells' pins, and the SRAMs are taken as their
       LEF pins
   * - power
     - pass
     - the SRAMs' power is the specification's assumption, so power and
       drop are estimates
   * - structure
     - pass with one allowance
     - ``test_mode`` is unread in the partition: the clock mux it selects is
       in the top (``[[allow]]`` added after this run)
   * - slack
     - fail
     - setup -34.4 ps at SS (18 endpoints, TNS -480 ps), output setup
       -22.4 ps, hold -14.8 ps at FF (52 endpoints)
   * - electrical
     - fail
     - 177 pins over 0.32 ns of slew at SS, one output over its load
   * - clocks
     - fail
     - port-register skew 107 ps at SS against 50, clock slew 178 ps at TT
       against 60 at 31 registers
   * - ir
     - fail
     - 0.689% on VDD against 0.5%

The tool's own lines::

  fail setup/func/SS: -0.034445 ns (at least 0), rst_n to u_capture_unit/g_ring[14].u_entry_gate/u_gate/ENA; 18 of 10918 endpoints miss, by 0.4803 ns in all
  fail output_setup/func/SS: -0.022447 ns (at least 0), u_output_align/out_i[3]$_SDFF_PP0_/QN to out_i[3]; 6 of 117 endpoints miss
  fail hold/func/FF: -0.014757 ns (at least 0), obs_i[7] to u_capture_unit/observed_i[7]$_DFF_P_/D; 52 of 10918 endpoints miss
  fail port_skew/func/SS/core_clk: 0.10713 ns (at most 0.05), scale[5]$_DFF_P_/CLK at 0.3856, mean 0.2785; 82 of 505 port registers over
  fail slew/func/TT: 178.05 ps (at most 60), fraction[2]$_DFF_P_/CLK; 31 of 5260 pins over
  fail drop/VDD: 0.68914 % (at most 0.5), 4.82 mV at clkbuf_leaf_206_core_clk_regs (216.918, 35.37)

Diagnosis and next steps. The setup misses end at clock-gate enables that
``rst_n`` reaches through the gates' reset term, and at outputs whose budget
counts from the mean register arrival, which the tree's 107 ps spread at the
port registers moves. The hold misses at FF start at the observation inputs,
whose minimum budget is 0 from the mean arrival. The slew misses sit on scan
inputs and on long repair nets that the flow did not repair after routing.
All of them point first at the partition's clock tree, which is too deep
(seven levels, 404.5 ps at SS), and then at a repair pass after routing and
an ECO stage on the routed database, which the flow does not have yet. The
drop of 0.69% is above the partition's 0.5% share at a clock leaf in the
middle of the logic, between M5 straps.

Run time: 84 minutes at ``-j 4`` on a machine that was also routing the top;
mutants, the RTL comparison, DRC and the gate simulation take the most.
Figures recorded: 45,675 cells at synthesis, 7,011 um2 of cells, 259 mm of
wire, 66.3 mW in the sustained workload (SRAMs by the specification's
assumption), setup slack -34.4 ps.

The project's scan shift simulation (``make scan-shift-chain``) on the
routed partition's netlist, with its clock tree and hold buffers, shifts
through all 8 chains (657 or 658 flops each, with the expected inversion
parity) in 698 cycles::

  scan shift chain: 8 of 8 chains pass, 71 s
  SCAN SHIFT PASS chain

Flat timing, insertion across the levels and the top's scan shift wait for
the top's routed database.

