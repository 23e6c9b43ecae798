Runs
====

One row per run that decided something. Slack at SS in ps; hold, overflow
and DRC are blank where the stage does not produce them. The record of each
run is the ``.rst`` file of its name.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - outcome
   * - ``synth-1``
     - synthesis, both levels
     -
     -
     -
     -
     -
     - partition 44,966 cells, top 73,578 cells
     - top three times its size limit; LANES kept at 1
   * - ``bench-1``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - 6 of 9 items; observation pairing fixed in the specification
   * - ``bench-2``
     - RTL bench
     -
     -
     -
     -
     -
     -
     - 8 of 9 items; refit 2325 cycles, then 2284 after the engine change,
       9 of 9
   * - ``mutants-1``
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - top 26/30 and 16/20, partition 27/30 and 17/20, both pass
   * - ``place-1``
     - detailed placement, both levels
     - chain -11.5, top -20.7
     - chain -11.5, top -424.4
     -
     -
     -
     - top die 338.04 x 169.02 um, 52.6%
     - both within -50 ps
