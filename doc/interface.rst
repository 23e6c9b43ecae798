FUYUE-ETDFE interface
=====================

This page gives what is seen at the ports and registers of ``etdfe_top`` and
at the ports of the ``etdfe_chain`` partition, with the outcome wherever two
requests can meet on one address or resource. The arithmetic behind the
values is in ``doc/specification.rst``.

Top-level ports
---------------

Every port has a buffer at the top. ``ch1_`` ports are like ``ch0_``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock, 1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - east
     - core domain reset, active low
   * - ``ch0_in_i``, ``ch0_in_q``
     - in
     - 12
     - core_clk
     - west
     - input sample, two's complement
   * - ``ch0_in_valid``
     - in
     - 1
     - core_clk
     - west
     - sample valid
   * - ``ch0_in_slot``
     - in
     - 1
     - core_clk
     - west
     - slot boundary, taken with a valid sample
   * - ``ch0_out_i``, ``ch0_out_q``
     - out
     - 12
     - core_clk
     - east
     - predistorted sample, zero when not valid
   * - ``ch0_out_valid``
     - out
     - 1
     - core_clk
     - east
     - output sample valid
   * - ``ch0_env_supply``
     - out
     - 12
     - core_clk
     - north
     - supply target, unsigned, every cycle
   * - ``ch0_env_valid``
     - out
     - 1
     - core_clk
     - north
     - supply belongs to a valid input sample
   * - ``ch0_obs_i``, ``ch0_obs_q``
     - in
     - 12
     - core_clk
     - south
     - observation receiver sample
   * - ``ch0_obs_valid``
     - in
     - 1
     - core_clk
     - south
     - observation valid
   * - ``s_axi_aclk``
     - out
     - 1
     -
     - south
     - AXI clock, ``core_clk`` / 2
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - south
     - AXI bus interface reset, active low
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - s_axi_aclk
     - south
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - s_axi_aclk
     - south
     - handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - s_axi_aclk
     - south
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - s_axi_aclk
     - south
     - byte strobes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - s_axi_aclk
     - south
     - handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - s_axi_aclk
     - south
     - OKAY 0, SLVERR 2, DECERR 3
   * - ``s_axi_rdata``
     - out
     - 32
     - s_axi_aclk
     - south
     - read data
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - selects ``core_clk`` for ``axi_clk``
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - south
     - scan shift enable, clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - core_clk
     - south
     - scan chains

Input ports are sampled on the rising edge of their clock. The latency of a
sample is counted from the edge that takes it into the input register to the
edge that puts it on the output port, so a latency of 45 means that the value
on ``ch0_in_i`` before edge n appears on ``ch0_out_i`` right after edge
n + 45.

Partition ports
---------------

The ``in_*``, ``out_*``, ``env_*`` and ``obs_*`` ports of ``etdfe_chain`` are
the stage 0 input register, the output registers and the observation input
register, so the top adds no register on them. The ``mem_*`` and ``cfg_*``
ports are held to the pin-to-pin budgets of the partition instead, and their
registers are placed where the logic behind them needs them, so some sit
far from the pins and ``mem_cap_start`` and ``mem_cap_stop`` pass through
logic before their first register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``in_i``, ``in_q``, ``in_valid``, ``in_slot``
     - in
     - 12, 12, 1, 1
     - input sample
   * - ``out_i``, ``out_q``, ``out_valid``
     - out
     - 12, 12, 1
     - predistorted sample
   * - ``env_supply``, ``env_valid``
     - out
     - 12, 1
     - supply target
   * - ``obs_i``, ``obs_q``, ``obs_valid``
     - in
     - 12, 12, 1
     - observation
   * - ``cfg_offset``
     - in
     - 3
     - envelope-to-I/Q offset, -3 to +3
   * - ``cfg_floor``, ``cfg_scale``, ``cfg_supply_offset``
     - in
     - 12, 16, 12
     - supply map settings
   * - ``cfg_fraction``
     - in
     - 8
     - Farrow fraction mu
   * - ``cfg_loop_delay``, ``cfg_decimation``
     - in
     - 4, 16
     - capture settings
   * - ``mem_wr0_valid``, ``mem_wr0_bank``, ``mem_wr0_addr``, ``mem_wr0_data``
     - in
     - 1, 2, 8, 34
     - write lane 0 into the shadow set
   * - ``mem_wr1_valid``, ``mem_wr1_bank``, ``mem_wr1_addr``, ``mem_wr1_data``
     - in
     - 1, 2, 8, 34
     - write lane 1 into the shadow set
   * - ``mem_rd_valid``, ``mem_rd_capture``, ``mem_rd_bank``, ``mem_rd_addr``
     - in
     - 1, 1, 2, 8
     - read of the shadow set (``mem_rd_capture`` low) or capture buffer
   * - ``mem_rd_done``, ``mem_rd_data``
     - out
     - 1, 64
     - read data, 3 cycles after ``mem_rd_valid`` pin to pin; a table entry is
       in bits 33:0
   * - ``mem_cap_start``, ``mem_cap_stop``
     - in
     - 1, 1
     - arm a capture, end it (pulses)
   * - ``mem_cap_valid``, ``mem_cap_done``
     - out
     - 1, 1
     - recorded pair on ``mem_rd_data``; ``mem_cap_done`` with the 256th
   * - ``mem_swap_req``
     - in
     - 1
     - swap request, held until the commit is seen or the swap is cancelled
   * - ``mem_swap_commit``, ``mem_swap_done``
     - out
     - 1, 1
     - pulses: the swap is committed at stage 0, the old set is free
   * - ``mem_set_valid``, ``mem_active_set``
     - out
     - 1, 1
     - a set has been swapped in since reset, the set that new samples read
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

The engine never drives ``mem_rd_valid`` in a cycle in which the chain is
capturing, so ``mem_rd_data`` is never shared between a read and a pair.

.. list-table:: Pin-to-pin timing of the partition
   :header-rows: 1

   * - event
     - effect
   * - ``mem_rd_valid`` driven after edge E
     - ``mem_rd_done`` and ``mem_rd_data`` change after edge E + 3
   * - ``mem_wr*_valid`` driven after edge E
     - the macro is written at edge E + 2
   * - ``mem_swap_req`` driven after edge E
     - seen from edge E + 2; the first valid slot-marked sample taken into
       stage 0 at an edge N >= E + 2 commits
   * - commit at edge N
     - ``mem_swap_commit``, ``mem_active_set`` and ``mem_set_valid`` change
       after edge N + 1; ``mem_swap_done`` is high for the cycle after edge
       N + 39; the request is ignored from N + 1 to N + 39
   * - ``mem_cap_start`` driven after edge E
     - the first observation considered is the one taken at edge E + 2, with
       the output driven after edge E + 1 - LOOP_DELAY as its reference
   * - observation taken at edge t and recorded
     - ``mem_cap_valid`` with the pair after edge t + 3
   * - ``mem_cap_stop`` driven after edge S
     - no pair whose observation arrives after edge S is recorded; the pair
       before can still appear after edge S + 2
   * - ``cfg_offset`` of -4
     - taken as -3

Register map
------------

Addresses are byte addresses. Bits 1:0 of an address are ignored. Chain c's
registers are at 0x0100 + 0x40 c. Every setting resets with the core domain.
Bits outside the listed fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0xE7DF010L
     - 31:16 0xE7DF, 15:8 version 1, 7:0 LANES
   * - 0x0004
     - STATUS
     - RO
     -
     - 0 core domain in reset, 10:8 chain 0 state, 14:12 chain 1 state,
       16 chain 0 set valid, 17 chain 0 active set, 18 chain 1 set valid,
       19 chain 1 active set
   * - 0x0008
     - CONTROL
     - WO, reads 0
     -
     - 0/1 capture chain 0/1, 4/5 swap chain 0/1, 8/9 cancel swap chain 0/1
   * - 0x000C
     - EVENTS
     - RW1C
     - 0
     - chain 0: 0 low pivot, 1 swap cancelled, 2 cancel too late, 3 command
       refused, 4 fit done; chain 1 in bits 8 to 12 in the same order
   * - 0x0100
     - ENABLE
     - RW
     - 0
     - 0 capture, 1 fit, 2 swap
   * - 0x0104
     - ALIGN_OFFSET
     - RW
     - 0
     - 2:0 signed offset; the written word, with byte strobes applied to the
       sign-extended read value, is taken as signed and saturated to -3 to +3;
       reads sign-extended
   * - 0x0108
     - FLOOR
     - RW
     - 0
     - 11:0
   * - 0x010C
     - SUPPLY_SCALE
     - RW
     - 0x1000
     - 15:0, 12 fraction bits
   * - 0x0110
     - SUPPLY_OFFSET
     - RW
     - 0
     - 11:0 signed, reads sign-extended
   * - 0x0114
     - FRACTION
     - RW
     - 0
     - 7:0 Farrow fraction mu
   * - 0x0118
     - LOOP_DELAY
     - RW
     - 0
     - 3:0
   * - 0x011C
     - DECIMATION
     - RW
     - 16
     - 15:0; the written word, with byte strobes applied, is taken as
       unsigned and saturated to 16 to 65535
   * - 0x0120
     - GAIN_INV
     - RW
     - 0x4000
     - 15:0, 14 fraction bits
   * - 0x0124
     - FORGET
     - RW
     - 0
     - 2:0, shift f of the forgetting factor 1 - 2^-f
   * - 0x0128
     - RIDGE
     - RW
     - 0
     - float added to the diagonal
   * - 0x012C
     - PIVOT_MIN
     - RW
     - 0
     - float, smallest pivot accepted
   * - 0x0130
     - CAPTURE_COUNT
     - RO
     - 0
     - 8:0 pairs recorded by the running or last capture
   * - 0x0134
     - REFIT_CYCLES
     - RO
     - 0
     - 15:0 last capture's end to last point write
   * - 0x0138
     - POINT_CYCLES
     - RO
     - 0
     - 15:0 last point pass; this and REFIT_CYCLES are updated when a point
       pass ends, and a capture that ends without one leaves both unchanged
   * - 0x013C
     - FIT_COUNT
     - RO
     - 0
     - 15:0 swaps done, 31:16 point passes done

The state field reads 0 IDLE, 1 ARMED, 2 CAPTURE, 3 QUEUED, 4 SOLVE,
5 POINTS, 6 SWAP_PENDING, 7 SWAP_COMMITTED. A capture reads ARMED until its
first pair is recorded, and CAPTURE from then on.

Chain c's memories lie at 0x4000 + 0x8000 c (table, 1024 points of 8 bytes)
and 0x6000 + 0x8000 c (capture buffer, 256 pairs of 8 bytes).

.. list-table::
   :header-rows: 1

   * - address
     - read
     - write
   * - table + 8 (64 s + e)
     - shadow point (s, e), I gain sign-extended
     - stages the I gain, bits 16:0
   * - table + 8 (64 s + e) + 4
     - shadow point (s, e), Q gain sign-extended
     - writes the point as {staged I, bits 16:0}
   * - capture + 8 k
     - pair k, bits 63:32
     - SLVERR
   * - capture + 8 k + 4
     - pair k, bits 31:0
     - SLVERR

The staging register is shared by both chains and cleared by the core reset
only.
Every other address answers DECERR.

AXI transfers
-------------

The slave handles one transfer at a time. A write is taken when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high: ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle, and ``s_axi_bvalid`` follows. A
read is taken with ``s_axi_arready`` for one cycle, and ``s_axi_rvalid``
follows. A transfer takes place only at an ``s_axi_aclk`` rising edge at which
its valids and readies are all high. If the valids fall while ready is high,
as they may when the master enters reset, the slave returns to idle and
nothing is written, commanded or read from the engine. Register accesses
answer in the cycle after the handshake. Memory accesses go through the engine
and answer within 8 cycles of ``s_axi_aclk`` after the handshake. When a write
and a read wait together, the slave takes the kind it did not take last, and
after an AXI reset the write goes first. Register writes honour
``s_axi_wstrb`` byte by byte. A memory write with fewer than four strobes
answers SLVERR and changes nothing, the staging register included. A write to
a read-only register is ignored and answers OKAY.

Command timing is counted in core edges after the handshake edge H of the
CONTROL write (the ``s_axi_aclk`` rising edge with VALID and READY high,
which is also a core edge). A capture command first considers the observation
taken at core edge H + 22, whose delayed reference is the output driven after
core edge H + 21 - LOOP_DELAY, and the capture then starts at the first valid
slot-marked reference from there on. It is later while the chain's sums are
busy, as they are for a short time after a core reset and while an earlier
capture without a fit is still being accumulated, or while an AXI memory
access to the chain is open. A swap command can be committed by the
first valid slot-marked sample taken into stage 0 at core edge H + 4 or
later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI access to chain c's table or capture buffer while chain c is busy
     - SLVERR, nothing read or written
   * - AXI access to chain c's memories while only the other chain is busy
     - served
   * - capture command for a busy chain, or with its capture enable clear
     - ignored, command-refused event
   * - swap command for a busy chain
     - ignored, command-refused event
   * - cancel while the swap is pending and not yet committed
     - swap dropped, swap-cancelled event, chain returns to IDLE
   * - cancel that arrives when the chain has committed, or within 4 cycles
       before the commit reaches the engine
     - swap goes ahead, cancel-too-late event
   * - cancel in any other state
     - ignored
   * - capture enable cleared while ARMED or CAPTURE
     - capture ends at once, no fit, chain returns to IDLE
   * - both captures end in one cycle
     - chain 0 is solved first
   * - capture command and swap command for one chain in one write
     - capture is taken, swap refused
   * - swap command and cancel for one chain in one write
     - swap is taken, cancel ignored
   * - EVENTS clear of an event in the cycle in which the engine sets it
     - the event stays set
   * - AXI transfer other than ID or STATUS while the core domain is in reset
     - held off (no ready) until the reset ends
   * - core reset during an accepted memory access
     - SLVERR if the access is still open when the reset reaches the engine;
       one that finished before answers normally
   * - AXI reset during a memory access
     - no response; the engine's reply is discarded before the next memory
       access starts
   * - write of chain c's LOOP_DELAY, DECIMATION, GAIN_INV, RIDGE or
       PIVOT_MIN while chain c is busy
     - taken, and the capture or fit under way is undefined, because the
       first three are read while a capture runs and the last two while a
       solve runs
   * - point-pass write and datapath read in one cycle
     - no conflict, they use different sets
   * - swap committed while AXI or the engine would write the old set
     - cannot happen: the chain is busy from the swap request to its end
