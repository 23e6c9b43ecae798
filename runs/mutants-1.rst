mutants-1: first mutant runs at both levels
===========================================

``signoff run signoff/etdfe_top.toml --only lock,design,bench,mutants`` and
the same for ``signoff/etdfe_chain.toml``, on the RTL after ``bench-2``
(default seed). Both pass their bars.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - time
   * - ``etdfe_top``
     - 26 of 30 (2 more proved equivalent)
     - 16 of 20
     - 556 s
   * - ``etdfe_chain`` (tested through the top's bench)
     - 27 of 30 (1 set aside)
     - 17 of 20 (1 set aside)
     - 341 s

Survivors, each still owed a better test. None is answered by changing the
design.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why the bench misses it
   * - top
     - ``fp_recip.sv:85``, constant of the power-of-two result
     - no case has a pivot whose significand is exactly a power of two
   * - top
     - ``reset_ctrl.sv:58``, ``core_history[2]`` stuck at 0
     - shortens the hold after a core reset by a cycle; the bench does not
       probe the first cycles after release closely enough
   * - top
     - ``fp_from_int.sv:31``, a leading-zero constant
     - no case builds a sum with that magnitude
   * - top
     - ``clock_mux.sv:17``, clock inverted on the mux's test input
     - the bench never runs shift mode; the scan shift simulation will
   * - top
     - ``swap_control.sv:58``, reset of ``busy`` lost in chain 1
     - no reset lands while chain 1 has a swap in flight
   * - top
     - ``ls_control.sv:459``, queue order
     - no case has one chain queued while the other joins later
   * - top
     - ``ls_control.sv:333``, bit 2 of the cancel window count
     - the window's exact edge is not visible at the ports
   * - top
     - ``table_access.sv:72``, request clock gate always open
     - changes power only; the proof did not finish in time
   * - chain
     - ``booth_recode.sv:53`` in the supply scale
     - too few SUPPLY_SCALE values in the cases
   * - chain
     - ``table_access.sv:106``, write lane 1 bank compare (two draws)
     - lane 1 is idle at LANES = 1, so only a partition-level bench or a
       LANES = 2 top reaches it
   * - chain
     - ``clock_gate.sv:10``, a capture ring gate's test enable
     - scan mode only
   * - chain
     - ``output_align.sv:55``, reset of the I/Q flags
     - no reset lands while a negative offset holds valid flags in the line
   * - chain
     - ``swap_control.sv:52``, gate enable of the swap state
     - no case commits a swap while its done marker is in flight
