Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each trying to break it with a worked case. A
second reading of the plan and the requirements added cases S1 to S6. Every
case from R1 to S6 held for the plan and was fixed in the specification
before the RTL was written. L1 and L2 were found in the frozen RTL, and each
changed the RTL and the specification. The last column names the bench run,
script or check that covers it. Runs are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A register on a top-level chain bus adds a cycle outside the count.
       At offset +3 the supply leaves at stage 49, and at offset 0 the two
       chains differ by a cycle. A 3-bit offset field also holds -4, which
       puts I/Q at 49.
     - serious
     - No top-level register on any chain port; the long buses are
       single-cycle repeated paths. The offset saturates at -3 and +3.
     - ``test=sustained`` (offsets -3, 0, +3 on both chains, -4 read back as
       -3, latency of every sample); bus plan; port timing at SS
   * - R2
     - Accumulating 256 pairs at 4 cycles each and solving after the capture
       gives 5,120 cycles at one lane against 2,048.
     - serious
     - Sums accumulated during the capture; one chain's solve overlaps the
       other's point pass; refit at most 256 + 2048 / LANES.
     - ``test=refit`` (POINT_CYCLES and REFIT_CYCLES against their bounds)
   * - R3
     - A capture under the floor gives one supply index and a singular
       matrix; an idle chain never completes its capture or reaches a slot
       boundary, and a later fit could rewrite a shadow whose swap is
       pending.
     - serious
     - Ridge, forgetting factor, pivot threshold with a status event,
       per-chain enables, no fit of a chain with a pending swap, cancel.
     - ``test=fits`` (constant supply, low pivot), ``test=refit`` (chain 1
       armed with no traffic), ``test=memory`` (cancel, too-late cancel)
   * - R4
     - With the settings on the AXI reset, an AXI reset alone changes live
       settings; with the engine in core reset, a shadow write is accepted.
     - serious
     - Settings take the core reset; the AXI reset clears only the bus
       interface; AXI accepts only ID and STATUS during a core reset.
     - ``test=resets``, ``test=refit`` (AXI reset in mid-capture)
   * - R5
     - The divider cleared by the core reset stops ``s_axi_aclk``; with no
       reset it stays unknown in a four-state simulation.
     - serious
     - Divider held only while both resets are asserted; one cycle of clear
       at the release makes it known.
     - ``scripts/four_state_reset.sh``; ``test=resets``
   * - R6
     - At one feed point per bump the top's drop is about 2.5%, over a 2%
       share.
     - serious
     - 2.5% to the top, 0.5% to the partition; each bump feeds the M9 straps
       under its pad at several points.
     - sign-off ir at both levels (after routing)
   * - R7
     - From a root in the east column the stage-0 registers are 210 um away,
       and the insertion delay budget does not hold.
     - serious
     - Partition clock pin at the middle of its inner edge, fed by a trunk
       along the spine.
     - flat insertion-delay script after the first clock tree
   * - R8
     - A 53% check at each level fails, because the partitions are near 63%
       and the spine near 16%.
     - minor
     - 53% is the die's; each level has a derived target.
     - ``scripts/check_floorplan.py``
   * - R9
     - A register behind a write-only clock gate keeps its old value through
       a reset with no traffic.
     - minor
     - Every clock gate's enable includes its domain's reset.
     - ``scripts/four_state_reset.sh``; ``test=resets``
   * - S1
     - With both resets low the divider is held, so the settings on
       ``axi_clk`` see no edge in reset. If the core reset ends on the edge
       that frees the divider, they start unknown.
     - serious
     - Both synchronizers on ``core_clk``; each functional reset is held four
       core cycles after the divider's clear ends, so ``axi_clk`` gives two
       edges in reset.
     - ``scripts/four_state_reset.sh`` (settings read back after power-up)
   * - S2
     - A swap flag picked up at stage 0 but tested at stage 33 lets a cancel
       at cycle 10 leave a half-rewritten set active, and an AXI write can
       reach a set as it becomes active.
     - serious
     - The swap commits at stage 0; a later cancel is reported too late; the
       chain is busy, and its memories answer SLVERR, from the swap request
       to its end.
     - ``test=memory`` (cancel and too-late cancel swept across the commit,
       SLVERR while busy), ``test=refit`` (SLVERR while fitting)
   * - S3
     - A core reset while an accepted memory read is in the engine hangs the
       bus; an AXI reset during one lets the stale reply answer the next
       read.
     - serious
     - SLVERR on core reset; after an AXI reset the outstanding reply is
       discarded before the next memory access.
     - ``test=resets``
   * - S4
     - A chain that goes quiet during a capture holds the engine and AXI
       forever.
     - serious
     - Clearing a chain's capture enable ends its capture; each chain is
       solved when its own capture ends; busy chains answer SLVERR.
     - ``test=refit`` (chain 1 armed with no traffic), ``test=memory``
       (stopped capture)
   * - S5
     - A reset synchronizer whose output asserts asynchronously hits
       synchronous logic inside its setup window, so a write in flight can
       store a wrong value.
     - serious
     - Only the first stage clears asynchronously; two plain flops follow,
       and every functional reset comes from the last.
     - sign-off crossings (reset scheme); ``test=resets``
   * - S6
     - The Farrow delays I/Q by a fraction, but the supply index is not
       delayed, so a changing supply is read up to a sample early or late.
     - serious
     - The supply index is interpolated with the same fraction at stage 32;
       the supply output is unchanged.
     - ``test=datapath`` (case ``farrow_supply``, mu = 192 across all rows)
   * - L1
     - A write whose handshake an AXI reset cuts off (the master drops its
       valids under ready as the reset starts) is carried out, because the
       reset reaches the bus interface two AXI edges after the pin. A
       capture command cut off this way arms the chain.
     - serious
     - A transfer acts only at an edge where its valids and readies are
       high; otherwise the slave returns to idle.
     - ``test=resets`` (writes, commands, EVENTS clear, table write and read
       cut off at two points)
   * - L2
     - From some power-up states the four-cycle count that held the divider
       starts out finished, so ``s_axi_aclk`` stops before the registers on
       ``axi_clk`` take the reset, and ``s_axi_bvalid`` can be high at the
       first edge after the release.
     - serious
     - The divider is held only once the register file reports every
       register with a reset at its reset value, decoded from the registers
       themselves.
     - ``scripts/power_up.sh`` (every state of 14 reset-controller and
       divider flops, 400 random power-ups); ``test=resets`` (handshake
       outputs during a full reset)
