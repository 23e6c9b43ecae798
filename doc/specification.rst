FUYUE-ETDFE specification
=========================

FUYUE-ETDFE is the envelope-tracking transmit digital front end of a
two-transmitter 5G handset transceiver, in ASAP7 at 1.0 GHz. Each of its two
chains takes one 12-bit I/Q sample per cycle and drives two aligned outputs: a
12-bit supply target for the envelope tracker's DAC and predistorted 12-bit
I/Q for the RF DAC. A least-squares engine shared by both chains fits the
predistortion tables from captured pairs of predistorter output and
observation-receiver samples. An AXI4-Lite register file sets the chains up.

This document fixes the behaviour bit for bit. The reference model
(``model/etdfe_model.py``) follows it and is the tie-breaker for arithmetic.
Ports, registers and the outcome of colliding requests are in
``doc/interface.rst``.

Levels and units
----------------

The design has two levels. ``etdfe_chain`` is one transmit chain with its ten
SRAM macros. It is hardened once and placed twice, as ``u_chain0`` (north, R0)
and ``u_chain1`` (south, MX). ``etdfe_top`` holds both chains, the
least-squares engine ``ls_engine``, the register file ``axi_regs``, the AXI
clock divider and mux, the reset controller and the port buffers.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - chain
     - ``cordic_vector``
     - envelope of the input sample
   * - chain
     - ``envelope_shaper``
     - three filter passes with a floor, the supply's lookahead
   * - chain
     - ``supply_map``
     - supply target and supply table index
   * - chain
     - ``farrow_delay``
     - fractional delay of I, Q and envelope, envelope table index
   * - chain
     - ``table_read``
     - four corners from the active table set
   * - chain
     - ``bilinear_interp``
     - complex gain at the sample's position
   * - chain
     - ``complex_gain``
     - predistorted I/Q
   * - chain
     - ``output_align``
     - envelope-to-I/Q offset and output registers
   * - chain
     - ``capture_unit``
     - loop delay, pair selection, capture buffer, engine memory port
   * - top
     - ``ls_engine``
     - accumulation, solve, point pass, swap control, AXI memory access
   * - top
     - ``axi_regs``
     - AXI4-Lite slave, settings, status
   * - top
     - ``reset_ctrl``, ``clock_divider``, ``clock_mux``
     - resets and the AXI clock

Number formats
--------------

All I/Q samples, observations and outputs are 12-bit two's complement
integers. The envelope and supply target are 12-bit unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity, and ``sat12``
clamps to [-2048, 2047]. Table gains are 17-bit two's complement with 15
fraction bits (Q2.15), so unity gain is 32768.

Chain pipeline
--------------

Every stage advances every cycle. A sample with ``in_valid`` low enters the
pipeline as I = Q = 0 and carries valid = 0, so the filters see zero for it.
The slot marker is taken only with a valid sample. Stage numbers count clock
edges from the input register, which is stage 0.

.. list-table::
   :header-rows: 1

   * - stages
     - unit
     - result at the last stage
   * - 0
     - input register
     - I, Q, valid, slot (I and Q zero when not valid)
   * - 1 to 7
     - ``cordic_vector``
     - envelope r (12 bits), I/Q carried alongside
   * - 8
     - shaper entry, I/Q delay write
     - v0 = max(r, floor), delay memory written with {I, Q, r, valid, slot}
   * - 9 to 29
     - ``envelope_shaper``
     - shaped envelope v3
   * - 30 to 32
     - ``supply_map``
     - supply target, supply index (12 bits)
   * - 26 to 32
     - ``farrow_delay``
     - delayed I, Q and envelope
   * - 33
     - table index register
     - supply index 4.2, envelope index 6.4, set, gain enable, slot, I/Q
   * - 34 to 38
     - ``table_read``
     - four corner gains at the interpolator input
   * - 39 to 41
     - ``bilinear_interp``
     - interpolated gain
   * - 42 to 44
     - ``complex_gain``
     - predistorted I/Q
   * - 45 to 48
     - ``output_align``
     - both output registers

With an offset of zero both outputs leave their output registers at stage 45.
A positive offset ``o`` delays the supply target, so ``env_supply`` leaves at
stage 45 + o. A negative offset delays I/Q, so ``out_i``/``out_q`` leave at
45 - o. The offset is limited to -3 to +3, so the latest output is at stage 48.
The top adds no register on any chain port, so these counts hold at the die's
ports. From the table index register to the interpolator input is 5 cycles,
within the limit of 6.

Envelope
~~~~~~~~

``cordic_vector`` runs twelve vectoring iterations on a 16-bit datapath with
two guard bits. With x0 = 4 |I| and y0 = 4 Q, iteration i (0 to 11) is

* if y >= 0: x' = x + (y >>> i), y' = y - (x >>> i)
* otherwise: x' = x - (y >>> i), y' = y + (x >>> i)

and the envelope is r = min(4095, (x12 * 39797 + 2^17) >> 18), where 39797 is
the CORDIC gain correction 0.607253 in 16 fraction bits. For a full-scale
sample (-2048, -2048) the envelope is 2896.

Shaper
~~~~~~

The shaper keeps the supply above the envelope while limiting its bandwidth.
It starts from v0(n) = max(r(n), floor) and runs three passes of the same
symmetric 9-tap low-pass filter, each followed by a maximum against the raw
envelope of the same sample:

* f_p(n) = (sum over k = -4..4 of h_k v_(p-1)(n + k) + 128) >> 8
* v_p(n) = max(f_p(n), r(n)), p = 1, 2, 3

with h = 1, 8, 28, 56, 70, 56, 28, 8, 1 (the binomial kernel, sum 256). The
filter looks four samples ahead, so each pass takes 7 stages: 4 to collect
v(n + 4) and 3 of arithmetic. v1 is at stage 15, v2 at stage 22 and v3 at
stage 29. Because every pass ends in a maximum against r, v3 >= r for every
sample, and because the kernel is positive with unit gain, a constant input
at the floor stays at the floor.

Supply map
~~~~~~~~~~

* t = max(v3, floor), formed at stage 29 as the third pass's maximum against
  max(r, floor)
* stage 30: the product t * scale, in carry-save form
* stage 31: sup = min(4095, max(0, ((t * scale + 2048) >> 12) + supply_offset))
* stage 32: supply target register, and the supply index
  sidx(n) = sup(n) + ((mu * (sup(n-1) - sup(n)) + 128) >>> 8), kept in
  carry-save form and resolved into the table index register at stage 33

``scale`` is unsigned with 12 fraction bits, ``supply_offset`` is signed, and
``mu`` is the Farrow fraction. The supply index is the supply at the same
fractional position as the delayed I/Q, so the table is read at the supply
that the amplifier sees with that sample. Without this term a rising supply
would be read up to one sample early, and a falling one late, which the fit
cannot absorb. The supply target output itself is sup(n), unchanged.

Fractional delay
~~~~~~~~~~~~~~~~

``farrow_delay`` is a cubic (Catmull-Rom) Farrow interpolator on I, Q and the
envelope r, with the fraction mu (0 to 255, in 1/256 of a sample) from a
register. The I/Q delay memory supplies the taps. With p(-1) = x(n+1),
p0 = x(n), p1 = x(n-1) and p2 = x(n-2):

* C1 = p1 - p(-1)
* C2 = 2 p(-1) - 5 p0 + 4 p1 - p2
* C3 = 3 (p0 - p1) + p2 - p(-1)
* t2 = C2 + ((mu * C3) >>> 8)
* t1 = C1 + ((mu * t2) >>> 8)
* y = (2 p0 + ((mu * t1) >>> 8) + 1) >>> 1

y approximates x(n - mu/256). I and Q are clamped with sat12, the envelope to
0 to 4095. The envelope index is the delayed envelope's bits [11:2], six
integer and four fraction bits.

The I/Q delay memory (``sram_64x64_1r1w``) is written every cycle at stage 8
and read so that sample n+1 reaches sample n's stage 26. The write and read
addresses are 17 apart in a 64-word ring, so the depth leaves room. After a
core reset, read data is taken as zero until its address has been written
since the reset. This keeps unknown memory contents away from the outputs.

Table index and table read
~~~~~~~~~~~~~~~~~~~~~~~~~~

At stage 33 the sample holds its supply index sidx[11:6] (4.2 bits) and its
envelope index (6.4 bits). The cell corners are s0 = sidx[11:8],
s1 = min(s0 + 1, 15), e0 = eidx[9:4], e1 = min(e0 + 1, 63), with fractions
fs = sidx[7:6] and fe = eidx[3:0]. Point (s, e) lives in bank 2 s[0] + e[0]
at address 32 s[3:1] + e[5:1], so the four corners always come from four
different banks. Each bank exists twice, as set 0 and set 1.

``table_read`` reads the four banks of the sample's set in stage 35 and puts
the corners in order at the interpolator input at stage 38. The active set's
banks are read every cycle. A sample whose gain enable is low (no set has been
swapped in since reset) gets unity gain (32768, 0) at all four corners.

An assertion in ``table_read`` checks on every cycle that the valid flag of
each sample at the table index register reaches the interpolator input exactly
five cycles later. The bench's bit-exact comparison checks the same thing from
outside, since a table read one cycle longer would pair a sample with its
neighbour's gain.

Interpolation and gain
~~~~~~~~~~~~~~~~~~~~~~

For I and Q separately, with g_se the corner gains:

* a0 = g00 + ((fe * (g01 - g00)) >>> 4)
* a1 = g10 + ((fe * (g11 - g10)) >>> 4)
* g = a0 + ((fs * (a1 - a0)) >>> 2)

The predistorted sample is

* out_i = sat12((I gI - Q gQ + 2^14) >>> 15)
* out_q = sat12((I gQ + Q gI + 2^14) >>> 15)

At unity gain the output equals the input exactly. ``out_i`` and ``out_q`` are
zero whenever ``out_valid`` is low. ``env_supply`` carries the supply target
in every cycle, because the supply must ramp up ahead of a burst, and
``env_valid`` marks the samples that were valid at the input.

Start-up and settings changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filters and the Farrow hold state from earlier samples. The model starts
from the state that zero input with the current settings gives, which the
hardware reaches once it has run for 64 cycles after a core reset or after the
last change of a setting. Samples that enter within that window are passed
with their valid flags and alignment intact, but their values may differ from
the model, and in a four-state simulation ``env_supply`` may be unknown there.
The bench compares values only outside that window. A changed setting also
reaches the samples already in the pipeline, at the stage that uses it, so
samples that entered up to 48 cycles before the change may differ from the
model too. The reference model applies each sample's own settings, so it is
exact only outside both windows.

Table swap
~~~~~~~~~~

One set is active and read by the datapath. The other is the shadow, which
only the engine and AXI touch. A swap is requested by the engine, either after
a fit or on an AXI command. The chain commits it at the first valid sample
that enters stage 0 with ``in_slot`` high while the request is seen. That
sample and every later one use the new set, every earlier one the old set.
The swap is done when the committing sample leaves ``table_read``, and only
then does the old set become the shadow and writable again. After a core
reset, set 0 is active and neither set is valid. The first swap sets the
gain enable, and from then on the table's gains apply.

Capture
~~~~~~~

A capture records 256 pairs of the predistorter output u (the values on
``out_i``/``out_q``), the observation y and the table position of u's sample.
The reference side is delayed by LOOP_DELAY cycles (0 to 15). An
observation driven on ``obs_*`` while an output sample is on ``out_*`` pairs
with that sample when LOOP_DELAY is 0, and each unit of LOOP_DELAY pairs it
with the output one cycle older. In clock edges, the observation taken into
the observation register at edge n pairs with the output that left the I/Q
output register at edge n - 1 - LOOP_DELAY.

A capture is armed by an AXI command. It starts at the first cycle in which
the delayed reference is a valid sample with its slot marker set. From then
on, every cycle in which both the delayed reference and the observation are
valid is a candidate, and candidates 0, D, 2D and so on are recorded until 256
pairs are held. The start cycle itself is candidate 0 if its observation is
valid. D is the DECIMATION register (16 or more). Pair k goes to
address k of the capture buffer as

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:52
     - u I
   * - 51:40
     - u Q
   * - 39:28
     - y I
   * - 27:16
     - y Q
   * - 15:10
     - supply index (4.2)
   * - 9:0
     - envelope index (6.4)

and is passed to the engine in the same cycle. Clearing the chain's capture
enable ends an armed or running capture at once, with no fit.

Least-squares engine
--------------------

The engine fits, for each chain, the gain surface

  g(s, e) = sum over k = 0..3, j = 0..1 of c_kj e_n^k s_n^j

with normalized coordinates e_n = eidx / 1024 - 1/2 and s_n = sidx / 64 - 1/2
(both in [-1/2, 1/2)), in the indirect-learning form: it minimizes
the sum of |u - g z|^2 over the captured pairs, with z = y / G the observation
scaled by the inverse target gain. The basis is real, so the normal equations
have a real symmetric matrix built from 21 moments of |z|^2 and eight complex
right-hand sides. They are accumulated as each pair is recorded, solved after
the capture, and the surface is evaluated at all 1,024 table points into the
shadow set. The fit is absolute, so the engine never reads a table back.

Accumulation
~~~~~~~~~~~~

For each recorded pair, with E = eidx - 512, S = sidx - 32 and
G = GAIN_INV (unsigned, 14 fraction bits):

* zI = (yI G) >>> 14, zQ = (yQ G) >>> 14
* w = (zI^2 + zQ^2) >> 4 (at most 2^23)
* vI = (zI uI + zQ uQ) >>> 2, vQ = (zI uQ - zQ uI) >>> 2
* t_00 = w, t_p0 = (t_(p-1)0 E) >>> 10 for p = 1..6, t_pq = (t_p(q-1) S) >>> 6 for q = 1, 2
* r_00 = v, r_k0 = (r_(k-1)0 E) >>> 10 for k = 1..3, r_k1 = (r_k0 S) >>> 6

(r for each of vI and vQ). Each chain keeps 21 moment sums M_pq (p 0 to 6,
q 0 to 2) and 8 complex sums B_kj, each a 40-bit two's complement register,
and adds t_pq and r_kj to them. When a capture command is accepted, every sum
of that chain is scaled by the forgetting factor, X <- X - (X >>> f) with f =
FORGET (0 to 7). f = 0 clears the sums. Each term is at most 2^23 and a capture
adds 256 of them, so the sums stay below 2^(31+f), within 40 bits.

Solve
~~~~~

The solve uses a 32-bit floating-point format with the IEEE single layout
(sign, 8-bit exponent with bias 127, 23-bit fraction) and these rules, so
that every result is exact and repeatable:

* exponent 0 means zero, and no subnormal, infinity or NaN exists
* products and sums are truncated toward zero to 24 significant bits
* a result below the smallest normal number is +0, one above the largest
  keeps its sign and becomes the largest magnitude (exponent 255, fraction all
  ones)
* multiply: the 48-bit product of the significands, normalized and truncated
* add: the operand of smaller magnitude is extended by 3 zero bits and
  shifted right by the exponent difference, discarding what falls off; the
  27-bit sum or difference is normalized and truncated to 24 bits; the sign
  is that of the larger operand, and an exact zero is +0
* reciprocal: q = floor(2^47 / m) for the 24-bit significand m, with exponent
  253 - e, or significand 1.0 and exponent 254 - e when m is a power of two;
  it is taken only of a pivot that passed the check, so its operand is never
  zero
* integer to float: the 40-bit sum, truncated to 24 significant bits

Basis term m (0 to 7) is (k, j) = (m >> 1, m & 1). The matrix is
a_mn = float(M_(k_m + k_n)(j_m + j_n)) plus RIDGE on the diagonal (a float
add), and the right-hand side is b_m = float(B_(k_m j_m)) times 2^-2 (an
exponent change). The scales of w and v then cancel, so pairs with u = z give
unity gain, apart from the truncation of the terms, which can move the fitted
surface by about 1% at the table's edges.

Elimination runs on the upper triangle, without pivoting:

* for k = 0..7: if a_kk is not above zero or is below PIVOT_MIN, stop the fit
  (low pivot); r_k = 1/a_kk; for i = k+1..7: l = a_ki r_k; a_ij <- a_ij - l a_kj
  for j = i..7; b_i <- b_i - l b_k
* for i = 7 down to 0: x = b_i; x <- x - a_ij c_j for j = i+1..7 in rising
  order; c_i = x r_i

Every product and difference is rounded as above, and the real and imaginary
parts of b and c are handled alike. Each coefficient is converted to a fixed
point value C = trunc(c 2^20), clamped to 28 bits. The solve takes at most
256 cycles a chain.

Point pass
~~~~~~~~~~

Each table point (s, e), s = 0..15, e = 0..63, gets the 17-bit gain

  N = sum over m of C_m (e - 32)^k (s - 8)^j 2^(22 - 6k - 4j), G = (N + 2^26) >> 27

clamped to 17 bits, for I and Q alike. This is the surface in Q2.15 rounded to
nearest, computed exactly. The entry is {G_I, G_Q}, with I in bits 33:17.
``LANES`` lanes each write one point per cycle into the shadow set. With one
lane, point 64 s + e is written in cycle 64 s + e of the pass; with two, lane
l writes row 2 (t >> 6) + l, column t & 63 in cycle t, so the lanes always
write different banks. A chain's pass takes 1024 / LANES cycles.

Sequence and timing
~~~~~~~~~~~~~~~~~~~

Each chain's engine state runs IDLE, ARMED, CAPTURE, QUEUED, SOLVE, POINTS,
SWAP_PENDING, SWAP_COMMITTED and back to IDLE. A chain is busy in every state
but IDLE. A chain's capture command is taken only in IDLE with its capture
enable set. When its capture completes it joins the solver queue if its fit
enable is set, and returns to IDLE otherwise. The solver and the point unit
are separate, so one chain's solve overlaps the other chain's point pass, and
chains are served in the order their captures completed (chain 0 first on a
tie). A low pivot ends the fit with no swap, sets the chain's low-pivot event
and returns it to IDLE. After its point pass a chain requests the swap if its
swap enable is set, and returns to IDLE otherwise. The AXI swap command does
not depend on the swap enable, which gates only the swap after a fit.

When both captures complete together, the refit takes one solve plus both
point passes: at most 256 + 2048 / LANES cycles. Each chain's REFIT_CYCLES
register counts from its capture's last pair to its last point write, and
POINT_CYCLES counts its point pass. The fit-done event is set when the point
pass ends, before any swap that follows.

A cancel of a pending swap takes effect unless the chain has already
committed. The commit travels back to the engine in a fixed number of cycles,
and a commit that arrives within 4 cycles after the cancel wins: the swap goes
ahead and the too-late event is set.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port ``core_clk``
     - 1.0 ns (func), 10 ns (shift)
     - chains, engine, SRAMs, reset controller
   * - ``axi_clk``
     - ``core_clk`` divided by 2 in ``clock_divider``, through ``clock_mux``
     - 2.0 ns
     - ``axi_regs``
   * - ``s_axi_aclk``
     - ``axi_clk`` on the output port of that name
     - 2.0 ns
     - the AXI ports are timed against it

``axi_clk`` is synchronous to ``core_clk`` and every path between them is an
ordinary timed path. In ``shift`` mode ``test_mode`` selects ``core_clk`` in
``clock_mux``, so every register shifts on one clock at 100 MHz. Every clock
gate is an ICG with its test enable on ``scan_en``.

Resets
------

``core_rst_n`` and ``s_axi_aresetn`` are asynchronous inputs. Each has a
synchronizer in ``reset_ctrl`` on ``core_clk``: a first stage cleared
asynchronously by the pin, then two plain flops. Every functional reset is
taken from the last flop, so it is asserted and released on a clock edge.
Both synchronizers run on ``core_clk``, which never stops, so the AXI reset
reaches the bus interface even while ``axi_clk`` is held.

While both synchronized resets are asserted, the divider is cleared in every
cycle in which ``axi_clk`` falls anyway, which keeps it running and brings its
copy in ``reset_ctrl`` into step after power-up. It is held once ``axi_regs``
reports every register that has a reset at its reset value. That report is
decoded from the registers themselves, because a counter could power up
looking finished. From any power-up state the registers on ``axi_clk``
therefore take the reset before their clock stops, and a reset of one domain
alone never stops it. ``s_axi_aclk`` is held low from at most six core cycles
after both pins are low. When the first of the two synchronizers releases, the
divider is cleared for one more cycle, so ``axi_clk`` and its phase are known
after a full reset, also in a four-state simulation. After a synchronizer
releases, each functional reset is held for at least four more core cycles, so
the registers on ``axi_clk`` see at least two edges in reset even after a pin
pulse shorter than a cycle.

A pin reset reaches the logic behind it within five core cycles, and the
registers behind it take the reset at the next edge, so the chain outputs are
cleared from the sixth core edge with the pin low. A transfer accepted before
then may still be answered, so the master ignores responses while
``s_axi_aresetn`` is low, which must last at least 8 core cycles.

Counted in core edges after a pin rises, the first input sample that a chain
takes is the one at edge 8 after ``core_rst_n`` rises, and after a full reset
whose pins rise together ``s_axi_aclk`` first rises at edge 5. Both are one
edge later when the pin rises too close to edge 1 for the synchronizer's first
stage to take it.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves running
   * - core alone
     - chains, engine, sums, tables' valid state (the contents of the tables
       and capture buffers are kept), settings in ``axi_regs``
     - AXI bus interface, ``axi_clk``, ``s_axi_aclk``
   * - AXI alone
     - AXI bus interface, its outstanding transfer
     - chains, engine, settings, ``axi_clk``
   * - both
     - everything, divider cleared
     -

While the core domain is in reset, AXI accepts only the ID and STATUS
registers and holds every other transfer off until the reset ends. An engine
access already accepted when a core reset starts completes with SLVERR. After
an AXI reset the bus interface discards the reply of an engine access still
in flight before it starts another. Every clock gate's enable includes its
domain's reset, so the reset reaches the registers behind it.

Test
----

Full scan uses the kit's SDFH flops, which have no asynchronous reset, so
every functional flop has a synchronous reset or none. Synthesis maps to plain
flops, and the flow replaces each one by the SDFH of the same drive after the
floorplan and stitches the chains by location after global placement. Once
the clock tree is built, each chain is stitched again over the same flops so
that the flops of one clock leaf follow each other, because a hop between two
leaves needs hold delay for the skew between them. Each chain keeps its first
and its last flop, so that it still starts and ends beside its scan ports.
An SDFH has only an
inverted output, so the data inverts at every flop along a chain.

Two kinds of flop stay out of the chains. The divider flop drives the clock
mux, and a scan path into it would make the clock of ``axi_regs`` follow shift
data.
The synchronizers' first stages are cleared asynchronously and have no scan
twin. In each synchronizer the second stage is followed directly by the third
in its chain, so that the second stage still feeds nothing but the third.

Each chain holds the flops of one clock. The registers of ``axi_regs`` take
``axi_clk`` through the clock mux and have a chain of their own, so no chain
changes clock and none needs a lockup latch. No chain is longer than 800
flops.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - chains
     - flops at the first synthesis
   * - ``etdfe_chain``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8
     - 5,268
   * - ``etdfe_top``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 32, of which bits 7:0 pass through ``u_chain0``, 15:8 through
       ``u_chain1``, and 31:16 through the top's own flops
     - 10,236 of the top's own, 3 of them left out


Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - wrapper
     - per chain
     - use
   * - fakeram7_256x34
     - ``sram_256x34``
     - 8
     - table, 4 banks times 2 sets
   * - fakeram_256x64
     - ``sram_256x64``
     - 1
     - capture buffer
   * - fakeregfile_64x64
     - ``sram_64x64_1r1w``
     - 1
     - I/Q delay during the shaper's lookahead

The two fakeram macros are single-port: one read or one write a cycle, with
read data in the next cycle. The register file has a read and a write port,
both on ``core_clk``. The kit's model of it has the wrong ports, so the
project carries its own (``tb/models/fakeregfile_64x64.v``), beside models
of the two fakeram macros, because the kit's fakeram models OR a write into the
old word. Every SRAM model is
typical-only, so SRAM timing and power figures are estimates.

Sizing and floorplan
--------------------

The plan was 21,000 cells per chain and 8,000 at the top. The first synthesis
gave about 45,700 cells (6,310 um2 of standard cells) per chain and 71,500
cells (9,420 um2) at the top, of which the engine takes about 69,000, so the
top is over its size limit and the engine's area is open work. ``LANES``
(1 or 2) stays at 1, the setting nearest the plan, and both settings meet
their refit bound.

The die's utilization counts the standard cells of both levels at synthesis
and the twenty SRAMs over the top's core. At the frozen RTL's synthesis a
partition has 6,215 um2 of standard cells and the top 9,429 um2, and the
twenty SRAMs take 7,874 um2 by their LEF. That is 2 x 6,215 + 9,429 + 7,874 =
29,733 um2, which at 53% needs a core of 56,100 um2, or 335.0 x 167.5 um as a
2:1 rectangle. On the placement grid the core is 335.88 x 166.86 um
(56,045 um2, 53.05%), 1.08 um in from each edge, so the die is
338.04 x 169.02 um (57,134 um2), exactly 2:1 and long east-west. The plan's
240 x 120 um had assumed 7,000 um2 of cells in all.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - contents
   * - ``etdfe_top``
     - 338.04 x 169.02
     - ``u_chain0`` north (R0), ``u_chain1`` south (MX), a 46 um spine with
       the engine and the I/Q input buffers, a 40 um east column with
       ``axi_regs``, the repeaters and the clock root
   * - ``etdfe_chain``
     - 295.92 x 60.22
     - SRAM row along the inner edge, 113 um from the east end: a 5 um
       channel, the capture buffer facing it, then four bank pairs (set 0 and
       set 1 of one bank facing a shared 5 um pin channel, backs abutted);
       the I/Q delay memory in the west third against the outer edge

The partition takes the top's width less the east column. Its height was
first set by its cells and SRAMs at 63%, 53.93 um, which left a strip of only
8 um above the 42 um SRAM row for the logic there and for every east-west
wire into the row's pin channels, and global routing overflowed at the row's
west end. At 60.22 um the strip is 15 um and the partition's core is 62%
full with the scan flops. Its ``in_*`` pins are at the west
end of the inner edge, ``mem_*`` and ``core_clk`` along the middle of the
inner edge. On the east edge the inputs (``cfg_*``, ``rst_n``, test,
``obs_*``) start at the inner end and ``out_*`` and ``env_*`` sit at the
outer end, next to their output registers, because the plan's order put the
SRAM row between the registers and the pins and missed timing by 66 ps.

RTL freeze
----------

The RTL is frozen with this revision of the specification, and with it the
die outline of 338.04 x 169.02 um derived above. A later change of the RTL
needs a reason from a report, a review or a failing test, and the run record
that follows it names that reason. The last changes before the freeze came
from the first full pass to layout: the top's scan ports grew from 24 to 32
bits, because 8 chains through the top's own 10,236 flops would have been
over 800 flops long.

The RTL has changed once since the freeze, in ``axi_regs`` and
``reset_ctrl`` (design review L1 and L2, run ``verify-2``).

