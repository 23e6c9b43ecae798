Integration notes
=================

FUYUE-ETDFE is delivered as one hard block, ``etdfe_top``, with two placed
copies of the ``etdfe_chain`` partition inside it. This page lists what the
transceiver's top level needs from it. The ports, registers and their
behaviour are in ``doc/interface.rst``.

Views
-----

``make handoff`` writes the hand-off views of the routed block into
``build/handoff/``: the GDS, the netlist, the SPEF, the LEF abstract (which
also gives the pin order), Liberty at the slow, typical and fast corners, the
constraints of each mode with the port budgets' reference registers
resolved, the bus plan (``doc/bus_plan.rst``, checked against the routed
databases by ``make bus-plan``) and this page. None of them is committed:
each is rebuilt from the checkout. The constraints in
``flow/constraints/etdfe_top.sdc`` are the source, with the mode chosen by
``SIGNOFF_MODE``.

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
