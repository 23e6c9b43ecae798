.. Written by scripts/bus_plan.py from flow/bus_plan.toml and bus_plan.rst.in,
   with the figures of the layout-8 (partition) and layout-14 (top) databases. Edit those and run it again.

Bus plan
========

FUYUE-ETDFE moves most of its data between registers that sit close together,
but the floorplan stretches some transfers across the die. This plan lists
every bus of more than one bit whose longest bit runs more than 60 um
from pin to pin, with its width, routed length, pipeline registers
(stations), repeaters and metal layers. It holds for the hardened partition
``etdfe_chain`` in its own R0 view, which is the same for ``u_chain0`` (R0,
north) and ``u_chain1`` (MX, south), and for ``etdfe_top``. The list of buses
and their figures are kept in ``flow/bus_plan.toml``, which
``scripts/bus_plan.py`` reads both to check the routed databases and to write
this page.

Buses
-----

A bus bit starts at a register output, an input port, a macro output pin or,
where the plan names it, a logic output, and ends at a register input, an
output port, a macro input pin or the logic of the unit it feeds. Repeaters
(buffers and inverters, hold buffers included) are part of the bit. A
register that the plan names as a station is passed through, so a bus with
stations spans several clock cycles. The top adds no register on any chain
port, so every bus of ``etdfe_top`` that meets a partition is a single-cycle
repeated path with no station.

The figures are given per bus as follows.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - bits
     - source bits that reach the sink (a bit that fans out is counted once)
   * - length
     - routed wire from source to sink along the route tree of each net,
       stations included, for the longest bit
   * - stations
     - registers passed between source and sink, the same for every bit
   * - repeaters per bit
     - buffers and inverters on the longest chain of any bit
   * - layers
     - layers that carry at least 10% of the bus's wire

A planned length holds to 25% or 10 um, whichever is
larger. A repeater count holds to 2 per bit on each stretch
between two registers, so a bus with s stations may differ by
2 (s + 1), which leaves room for hold buffers in the delay
lines. Widths and stations must match exactly, and every layer that carries at
least 10% of a routed bus's wire must be among the planned
layers.

The planned lengths, repeaters and layers of the partition come from its
first routed run (``layout-1``), lengths rounded up to 5 um. A path through
a wide fan-out or around the SRAM row runs up to 2.4 times its Manhattan
length there, so placed lengths understate those buses. The top's planned
lengths were first its placed Manhattan lengths along the repeaters, rounded
up to 5 um, and its planned layers those that global routing gave at least
5% of a bus's guides. The buses ``axi_write_data``, ``top_scan_out``,
``accumulator1_w``, ``accumulator1_v_q`` and ``points_gain_sign`` were added
later with figures from the routed ``layout-3`` databases. The lengths of
``ch0_settings``, ``ch0_engine_requests``, ``accumulator0_ring_x``,
``accumulator1_w``, ``points_d3`` and ``points_gain_sign``, and the layers of
``ch1_engine_requests``, ``accumulator1_w`` and ``points_gain_sign``, are
taken from the routed top of ``layout-14``, whose placement shortened them. The
measured length and the figures in parentheses are from the layout-8 (partition) and layout-14 (top)
databases, and a figure outside its tolerance is marked with an asterisk.

Partition
---------

The settings arrive on ``cfg_*`` at the east edge. Placement pulls the
floor register most of the way to the shaper, and the fraction register
feeds the Farrow at the west end, so the settings buses are the longest in
the partition. The input sample is carried through the seven CORDIC stages to
the I/Q delay memory, the delayed I/Q waits nine stages beside the table read
before the complex gain, and the table position waits eleven stages before
the output alignment. The supply target waits twelve stages in
``u_supply_delay`` and then crosses to the output alignment in one cycle. The
table SRAM row lies along the inner edge, so its read data and write data
cross to the table read and the engine port logic, and the output registers
drive both the east pins and the capture ring.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
     - length, plan (um)
     - length, layout-8 (partition) and layout-14 (top) (um)
     - stations
     - repeaters per bit
     - layers
   * - ``settings_in``
     - 71
     - ``cfg_*`` pins, east edge
     - settings registers
     - 255 ± 64
     - 253
     - 0
     - 5 (5)
     - M2 M3 M4 M5 M6 M7 (M3 M4 M5 M6)
   * - ``floor_to_shaper``
     - 12
     - ``floor`` register
     - ``u_envelope_shaper``
     - 105 ± 26
     - 103
     - 0
     - 3 (3)
     - M2 M3 M4 (M3 M4)
   * - ``fraction_to_farrow``
     - 8
     - ``fraction`` register
     - ``u_farrow_delay``, three channels
     - 305 ± 76
     - 305
     - 0
     - 5 (5)
     - M2 M3 M4 M5 M6 (M2 M4 M6)
   * - ``settings_to_supply_map``
     - 36
     - ``fraction``, ``scale``, ``supply_offset`` registers
     - ``u_supply_map``
     - 215 ± 54
     - 210
     - 0
     - 3 (3)
     - M2 M3 M4 M5 M6 (M2 M4 M6)
   * - ``iq_to_delay_memory``
     - 24
     - stage 0 input register (``sample_i``, ``sample_q``)
     - I/Q delay memory write data, stage 8
     - 105 ± 26
     - 103
     - 7
     - 15 (15)
     - M2 M3 M4 (M2 M3 M4)
   * - ``envelope_to_delay_memory``
     - 12
     - CORDIC envelope register, stage 7
     - I/Q delay memory write data, stage 8
     - 50 ± 12
     - 49
     - 0
     - 6 (6)
     - M2 M3 M4 (M2 M3 M4)
   * - ``table_data_datapath``
     - 272
     - table SRAM read data, both sets
     - ``u_table_read`` corner selection
     - 225 ± 56
     - 223
     - 0
     - 0 (0)
     - M2 M3 M4 M5 M6 (M3 M4 M5 M6)
   * - ``table_data_engine``
     - 272
     - table SRAM read data, both sets
     - ``u_table_access`` read return
     - 230 ± 58
     - 230
     - 0
     - 1 (1)
     - M2 M3 M4 M5 M6 (M3 M4 M5 M6)
   * - ``table_write_in``
     - 90
     - ``mem_wr0_*``, ``mem_wr1_*`` pins, inner edge
     - write lane registers in ``u_table_access``
     - 85 ± 21
     - 84
     - 0
     - 6 (6)
     - M2 M3 M4 (M2 M3 M4)
   * - ``table_write_row``
     - 352
     - write and address multiplexers in ``u_table_access``
     - table SRAM row pins
     - 95 ± 24
     - 91
     - 0
     - 3 (3)
     - M2 M3 M4 M5 M6 M7 (M3 M4 M5 M6)
   * - ``engine_requests_in``
     - 15
     - ``mem_rd_*``, ``mem_cap_*``, ``mem_swap_req`` pins, inner edge
     - ``u_table_access``, ``u_capture_unit``, ``u_swap_control``
     - 245 ± 61
     - 242
     - 0
     - 4 (4)
     - M2 M3 M4 M5 M6 (M3 M4 M5 M6)
   * - ``engine_returns_out``
     - 71
     - read data, capture and swap registers
     - ``mem_rd_*``, ``mem_cap_*``, ``mem_swap_*``, ``mem_set_valid``, ``mem_active_set`` pins
     - 85 ± 21
     - 83
     - 0
     - 3 (3)
     - M2 M3 M4 M6 (M2 M3 M4 M6)
   * - ``read_return_select``
     - 4
     - read request and active set registers
     - read return selection registers in ``u_table_access``
     - 210 ± 52
     - 205
     - 0
     - 4 (4)
     - M2 M3 M4 M5 M6 M7 (M4 M5 M6)
   * - ``capture_write``
     - 64
     - ``u_capture_unit`` write data register
     - capture buffer write data
     - 115 ± 29
     - 115
     - 0
     - 6 (6)
     - M2 M3 M4 M5 M6 (M2 M3 M4 M5 M6)
   * - ``supply_delay``
     - 12
     - supply target register, stage 32
     - ``u_output_align`` supply register, stage 45
     - 115 ± 29
     - 110
     - 12
     - 17 (17)
     - M2 M3 M4 (M2 M3 M4)
   * - ``iq_to_complex_gain``
     - 24
     - Farrow I/Q output registers, stage 32
     - ``u_complex_gain``, stage 42
     - 105 ± 26
     - 104
     - 9
     - 17 (17)
     - M2 M3 M4 M6 (M2 M3 M4 M6)
   * - ``table_address``
     - 8
     - table index register, stage 33
     - bank address registers in ``u_table_read``
     - 60 ± 15
     - 59
     - 0
     - 1 (1)
     - M2 M3 M4 (M2 M3 M4)
   * - ``table_position``
     - 16
     - table index register, stage 33
     - ``u_output_align`` position register, stage 45
     - 90 ± 22
     - 85
     - 11
     - 17 (17)
     - M2 M3 M4 (M2 M3 M4)
   * - ``predistorted_iq``
     - 24
     - ``u_complex_gain`` output registers, stage 44
     - ``u_output_align`` I/Q register, stage 45
     - 35 ± 10
     - 31
     - 0
     - 3 (3)
     - M2 M3 M4 (M2 M3 M4)
   * - ``outputs``
     - 38
     - output registers in ``u_output_align``
     - ``out_*``, ``env_*`` pins, east edge
     - 95 ± 24
     - 93
     - 0
     - 4 (4)
     - M2 M3 M4 M6 (M2 M4 M6)
   * - ``capture_reference``
     - 24
     - I/Q output registers
     - capture ring in ``u_capture_unit``
     - 30 ± 10
     - 26
     - 0
     - 4 (4)
     - M2 M3 M4 (M2 M3 M4)
   * - ``scan_out_west``
     - 2
     - last register of two scan chains, in ``u_sample_delay`` in the west third
     - ``scan_out`` pins on the inner edge
     - 270 ± 68
     - 266
     - 0
     - 7 (7)
     - M2 M3 M4 M6 (M2 M3 M4 M6)

Top
---

Chain 0's observation input and chain 1's supply target cross the die,
because the observation ports sit on the south edge and both supply targets
on the north edge. The engine in the spine drives and reads the memory port on
the inner edge of each partition, and the register file in the east column
feeds chain 0's settings and the engine's memory access. The AXI write data
enters at the east end of the south edge and is registered in the register
file. The top's own 16 scan chains end wherever stitching leaves their last
register in the engine or the register file, and all leave the die beside the
AXI ports, so ``top_scan_out`` is the longest bus of the top. It names its
sources by unit rather than by register, because each stitching picks other
last registers. Six buses inside the engine are planned because placement
spread them past 60 um.

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
     - length, plan (um)
     - length, layout-8 (partition) and layout-14 (top) (um)
     - stations
     - repeaters per bit
     - layers
   * - ``ch0_observation_in``
     - 25
     - ``ch0_obs_*`` ports, south edge
     - ``u_chain0`` ``obs_*`` pins
     - 185 ± 46
     - 161
     - 0
     - 3 (3)
     - M3 M5 M7 (M5 M7)
   * - ``ch0_samples_out``
     - 25
     - ``u_chain0`` ``out_*`` pins
     - ``ch0_out_*`` ports, east edge
     - 115 ± 29
     - 110
     - 0
     - 1 (1)
     - M3 M4 M5 (M3 M4 M5)
   * - ``ch1_samples_out``
     - 25
     - ``u_chain1`` ``out_*`` pins
     - ``ch1_out_*`` ports, east edge
     - 120 ± 30
     - 115
     - 0
     - 2 (2)
     - M3 M4 M5 (M3 M4 M5)
   * - ``ch1_supply_out``
     - 13
     - ``u_chain1`` ``env_*`` pins
     - ``ch1_env_*`` ports, north edge
     - 215 ± 54
     - 197
     - 0
     - 2 (2)
     - M3 M5 M6 M7 (M5 M7)
   * - ``ch0_settings``
     - 71
     - chain 0 settings in ``u_regs``
     - ``u_chain0`` ``cfg_*`` pins
     - 105 ± 26
     - 105
     - 0
     - 2 (2)
     - M3 M4 M5 M6 M7 (M3 M5 M7)
   * - ``ch0_engine_requests``
     - 15
     - ``u_engine`` memory access and control
     - ``u_chain0`` ``mem_rd_*``, ``mem_cap_*``, ``mem_swap_req`` pins
     - 80 ± 20
     - 80
     - 0
     - 3 (2)
     - M4 M5 M6 (M4 M5)
   * - ``ch1_engine_requests``
     - 15
     - ``u_engine`` memory access and control
     - ``u_chain1`` ``mem_rd_*``, ``mem_cap_*``, ``mem_swap_req`` pins
     - 160 ± 40
     - 132
     - 0
     - 3 (2)
     - M2 M4 M6 (M2 M4 M6)
   * - ``ch0_table_write``
     - 45
     - ``u_engine`` point pass and memory access
     - ``u_chain0`` ``mem_wr*`` pins
     - 45 ± 11
     - 47
     - 0
     - 0 (0)
     - M5 (M5)
   * - ``ch0_engine_returns``
     - 71
     - ``u_chain0`` ``mem_*`` outputs
     - ``u_engine``, ``u_regs``
     - 195 ± 49
     - 228
     - 0
     - 2 (3)
     - M3 M4 M5 M6 (M3 M4 M5)
   * - ``ch1_engine_returns``
     - 71
     - ``u_chain1`` ``mem_*`` outputs
     - ``u_engine``, ``u_regs``
     - 170 ± 42
     - 183
     - 0
     - 2 (2)
     - M3 M4 M5 M6 (M4 M6)
   * - ``ch0_scan_in``
     - 8
     - ``scan_in[7:0]`` ports, south edge
     - ``u_chain0`` ``scan_in`` pins
     - 190 ± 48
     - 182
     - 0
     - 3 (3)
     - M5 M6 M7 (M5 M6 M7)
   * - ``ch1_scan_in``
     - 8
     - ``scan_in[15:8]`` ports, south edge
     - ``u_chain1`` ``scan_in`` pins
     - 70 ± 18
     - 68
     - 0
     - 1 (1)
     - M3 M4 M5 M6 (M4 M5)
   * - ``ch0_scan_out``
     - 8
     - ``u_chain0`` ``scan_out`` pins
     - ``scan_out[7:0]`` ports, south edge
     - 185 ± 46
     - 182
     - 0
     - 1 (1)
     - M4 M5 M6 M7 (M5 M6 M7)
   * - ``ch1_scan_out``
     - 8
     - ``u_chain1`` ``scan_out`` pins
     - ``scan_out[15:8]`` ports, south edge
     - 75 ± 19
     - 70
     - 0
     - 1 (1)
     - M4 M5 M6 (M4 M5)
   * - ``top_scan_out``
     - 16
     - last register of each top scan chain, in ``u_engine`` and ``u_regs``
     - ``scan_out[31:16]`` ports, south edge
     - 420 ± 105
     - 406
     - 0
     - 7 (6)
     - M2 M3 M4 M5 M6 (M4 M5 M6)
   * - ``axi_write_data``
     - 32
     - ``s_axi_wdata`` ports, south edge
     - memory write data register in ``u_regs`` (``mem_wdata``)
     - 60 ± 15
     - 50
     - 0
     - 4 (4)
     - M2 M3 M4 M5 (M2 M3 M5)
   * - ``axi_memory_request``
     - 30
     - memory request registers in ``u_regs`` (``mem_req``, ``mem_write``, ``mem_wdata``, ``request_address``)
     - ``u_engine`` memory access
     - 280 ± 70
     - 267
     - 0
     - 5 (6)
     - M2 M3 M4 M5 M6 M7 (M2 M4 M5 M6)
   * - ``axi_memory_response``
     - 34
     - ``u_engine`` memory access (``mem_ack``, ``mem_rdata``, ``mem_resp``)
     - ``u_regs`` read data and response
     - 195 ± 49
     - 194
     - 0
     - 3 (3)
     - M2 M4 M5 M6 M7 (M2 M4 M5 M6)
   * - ``accumulator0_ring_x``
     - 560
     - ``u_accumulator0`` x ring word
     - next word of the ring
     - 40 ± 10
     - 41
     - 0
     - 3 (3)
     - M2 M3 M4 M6 (M2 M3 M4)
   * - ``accumulator1_digits``
     - 4
     - ``u_accumulator1`` pair register
     - supply and envelope index digit registers
     - 90 ± 22
     - 77
     - 0
     - 2 (1)
     - M2 M3 M4 M6 (M2 M4)
   * - ``accumulator1_w``
     - 24
     - ``u_accumulator1`` total register
     - w operand register (``w_q``)
     - 30 ± 10
     - 32
     - 0
     - 2 (3)
     - M2 M3 M4 M5 (M2 M3 M4 M5)
   * - ``accumulator1_v_q``
     - 25
     - ``u_accumulator1`` total register
     - vQ operand register (``v_q_q``)
     - 50 ± 12
     - 39
     - 0
     - 2 (3)
     - M2 M3 M4 (M2 M3 M4)
   * - ``points_d3``
     - 30
     - ``u_points`` d register
     - ``u_points`` d3 register
     - 45 ± 11
     - 44
     - 0
     - 3 (3)
     - M2 M3 M4 (M2 M3 M4)
   * - ``points_gain_sign``
     - 2
     - ``u_points`` N register sign bits, both parts
     - ``u_points`` write data sign bits
     - 30 ± 10
     - 30
     - 0
     - 2 (1)
     - M2 M3 M4 (M2 M3 M4)

The input samples of both chains, chain 1's observation input, chain 0's
supply target, chain 1's settings and chain 1's table write lane stay within
60 um and are not listed. Some buses are listed although they are under
60 um here: the envelope write into the delay memory, the table
address, the predistorted I/Q and chain 0's table write lane. A later
placement of the partition put the table address and the predistorted I/Q
over it, so the plan keeps them to avoid losing them to a small shift.

Checking
--------

``make bus-plan`` reads ``build/flow/chain/final.odb`` and
``build/flow/top/final.odb`` and fails when a database is missing or not
routed, when a bus of more than 60 um between registers, ports or
macro pins is not in the plan, or when a planned figure is outside its
tolerance. Long wires from a register into the logic of another unit are
measured where the plan lists them but are not searched for. ``make
bus-plan-doc`` writes this page again from the routed run.

The clock tree adds hold buffers on the input pins' paths and in front of the
SRAMs, which raises some repeater counts past their tolerance. On a later
placement of the partition, the clock tree took ``settings_in`` from 4 to 8
repeaters per bit and ``capture_write`` from 2 to 10. The repeater counts and the top's lengths
are therefore set again from the first routed run: ``scripts/bus_plan.py
--rebaseline PATH`` writes a copy of the plan with that run's figures, which
replaces ``flow/bus_plan.toml`` once it has been reviewed. A change of width
or stations is a change of the design and is not taken that way.
