Integration notes
=================

FUYUE-ETDFE is delivered as one hard block, ``etdfe_top``, with two placed
copies of the ``etdfe_chain`` partition inside it. This page lists what the
transceiver's top level needs from it. The ports, registers and their
behaviour are in ``doc/interface.rst``.

Views
-----

``make handoff`` writes the hand-off views of the routed block into
``build/handoff/`` and checks them. None of them is committed: each is
rebuilt from the checkout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``etdfe_top.gds``
     - layout of the whole block, with the layout of both partitions merged in
   * - ``etdfe_top.v``
     - netlist of the top, with kit cells and two instances of
       ``etdfe_chain`` (``u_chain0`` and ``u_chain1``)
   * - ``etdfe_chain.v``
     - netlist of the partition, with kit cells and the SRAM macros
   * - ``etdfe_top.spef``
     - parasitics of the top's own nets, up to the partitions' pins
   * - ``etdfe_chain.spef``
     - parasitics of the partition's nets, for each of its two instances
   * - ``etdfe_top.lef``
     - abstract, which also gives the pin order
   * - ``etdfe_top_func_slow.lib``, ``etdfe_top_func_typical.lib``,
       ``etdfe_top_func_fast.lib``
     - timing model in the functional mode at SS, TT and FF
   * - ``etdfe_top_shift_slow.lib``, ``etdfe_top_shift_typical.lib``,
       ``etdfe_top_shift_fast.lib``
     - timing model in the shift mode at SS, TT and FF
   * - ``etdfe_top_func.sdc``, ``etdfe_top_shift.sdc``
     - constraints of each mode, with the port budgets' reference registers
       resolved
   * - ``bus_plan.rst``
     - bus plan (``doc/bus_plan.rst``), checked against the routed databases
       by ``make bus-plan``
   * - ``integration.rst``
     - this page

The two netlists make one design: read both and link ``etdfe_top``. Both
SPEF files come from the flow's extraction, at the one RC corner of the
kit's rules. The partition's SPEF applies to both instances, each read under
its own instance path after the top's file, as in OpenSTA:

.. code-block:: tcl

   read_verilog etdfe_chain.v
   read_verilog etdfe_top.v
   link_design etdfe_top
   read_spef etdfe_top.spef
   read_spef -path u_chain0 etdfe_chain.spef
   read_spef -path u_chain1 etdfe_chain.spef

Each Liberty file is written from the routed block with the sign-off
constraints of its mode and without driving cells, so the integrator's own
drivers add to its arcs. Every arc is related to ``core_clk``, the block's
only clock input, and counts the clock's insertion delay inside the block.

In the functional mode the AXI registers run on ``axi_clk``, which the block
divides from ``core_clk``. OpenSTA's timing-model writer relates arcs only
to clocks defined on ports, so it gives the AXI ports no arcs, and in both
modes it times ``s_axi_aclk`` from itself. ``flow/top/axi_arcs.tcl``
therefore measures these arcs on the routed block and writes them into the
views in place of the writer's own:

* setup and hold at each AXI input, against the ``core_clk`` edge that
  starts the ``axi_clk`` cycle in which the input is sampled;
* clock to output at each AXI output and at ``s_axi_aclk``, from that same
  edge, over the loads of the view's output table. In the shift mode
  ``s_axi_aclk`` follows ``core_clk`` through the clock mux and its arc is
  combinational.

An AXI transfer therefore spans two ``core_clk`` cycles in the views. At the
chip level, ``s_axi_aclk`` is a clock generated on the block's pin from
``core_clk``, divided by two, and the AXI paths need a multicycle of two,
as in OpenSTA:

.. code-block:: tcl

   create_generated_clock -name s_axi_aclk -source [get_ports core_clk] \
     -divide_by 2 [get_pins u_etdfe/s_axi_aclk]
   set_multicycle_path -setup 2 -end -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
   set_multicycle_path -hold 1 -end -from [get_clocks s_axi_aclk] -to [get_clocks core_clk]
   set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]
   set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_clocks s_axi_aclk]

The shift views are written with ``scan_en`` free, so they hold the arcs of
both shift and capture at the 10 ns test clock. Held at 1, ``scan_en`` would
reach the clock gates' test enables, and OpenSTA then passes no clock edge
through them and leaves the gated registers without arcs.

The constraints in ``flow/constraints/etdfe_top.sdc`` are the source, with
the mode chosen by ``SIGNOFF_MODE``. ``scripts/check_handoff.py`` passes
the hand-off only if every file is present and not empty, every module
instantiated in the two netlists is defined in them or is a cell or macro
of the kit's LEF files, and each SPEF file names its own design. Each
Liberty file must also have setup and hold arcs at every AXI input and every
``ch*_in_*`` and ``ch*_obs_*`` input, and the shift views at every
``scan_in`` bit as well. Address bits 1:0 of ``s_axi_awaddr`` and
``s_axi_araddr`` are exempt, because the register file never reads them.
Every AXI output and ``s_axi_aclk`` must have an arc, and every arc must
be related to an input pin. ``make handoff-timing`` reads each functional
view as one cell of a chip-level netlist, under the constraints above and
the specification's 800 ps budgets at the AXI ports, and fails on a
negative slack or on an AXI port without a path.

The SRAM power assumed for the drop analysis is the specification's: 2 mW per
256x34 macro, 3 mW per 256x64 and 2 mW per 1R1W at full rate, 42 mW for the
twenty. The supplies are fed from bumps on a 50 um pitch for each rail, each
feeding the M9 straps under its 16 um pad, as
``signoff/etdfe_top.power.toml`` lists them.

Clocks and resets
-----------------

``core_clk`` enters on the east edge and is the only clock input. The block
divides it by two for its AXI4-Lite slave and returns that clock on
``s_axi_aclk``, which the AXI master must use. Both are balanced to the same
root as the DAC interface blocks on either side: insertion delay at most
350 ps from ``core_clk`` to every register and macro clock pin, and 420 ps to
the ``s_axi_aclk`` port. ``core_rst_n`` and ``s_axi_aresetn`` may be asserted
at any time and are synchronized inside. ``s_axi_aresetn`` must stay low for
at least 8 core cycles, and the master ignores responses while it is low.

Port timing
-----------

The budgets outside the block, at the slow corner, are the specification's.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block
   * - ``ch*_in_*``
     - west
     - 400 ps input delay
   * - ``ch*_out_*``
     - east
     - 450 ps output delay
   * - ``ch*_env_*``
     - north
     - 500 ps output delay
   * - ``ch*_obs_*``
     - south
     - 500 ps input delay
   * - ``s_axi_*``
     - south
     - 800 ps of the 2 ns period, in and out, against ``s_axi_aclk``
   * - ``test_mode``, ``scan_*``
     - south
     - 40% of the 10 ns shift period

SRAM power
----------

The power grid and the IR-drop analysis assume each macro at full rate:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
   * - fakeram7_256x34 (table banks)
     - 16
     - 2 mW
   * - fakeram_256x64 (capture buffers)
     - 2
     - 3 mW
   * - fakeregfile_64x64 (I/Q delay)
     - 2
     - 2 mW

The macros have typical-only models, so every SRAM timing and power figure is
an estimate. The table banks of the active set are read every cycle, so the
figures above are close to their real duty.

Power and IR drop
-----------------

The top's mesh runs on M8 and M9 and is fed from bumps on a 50 um pitch, each
feeding the M9 straps under its 16 um pad. Of the 3% IR-drop limit per rail,
2.5% is the top's and 0.5% the partition's. Signals use M1 to M7 only.
