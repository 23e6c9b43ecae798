bench-1: first top-level bench run
==================================

The first run of the six bench runs on the integrated RTL (``signoff run
signoff/etdfe_top.toml --only bench``) passed ``sustained``, ``datapath`` and
``memory`` and failed three:

::

  fail run/test=refit: ERROR cycle 14470 [refit] refit chain 0 capture pair 0:
       0x32be38049eea68e6, expected 0x32be38268ec468e6
  fail run/test=fits: ERROR cycle 13550 [refit_swap] refit_swap line 13387 chain 0:
       out 1 -2048 -1626 env 1 2884, expected out 1 -2048 -1479 env 1 2884
  fail run/test=resets: ERROR cycle 3526 [core reset in a memory access] memory
       write hit by a core reset: response 0 ( answered), expected SLVERR
  figures: bench_sustained_samples_per_kcycle=1000 bench_latency_max_cycles=48

Diagnosis. In every captured pair the output half matched and the
observation half did not. Searching the case's observation stream for the
captured value found it one line after the expected one: the partition pairs
an observation with the output that is on the ports while the observation is
driven, and the model paired it with the output one edge later. The
specification's wording allowed both readings. The ``fits`` failure followed
from it, since the fitted table differed. The ``resets`` failures were in the
register file's handling of a memory access cut by a reset, which was still
being written at the time.

Fix. The specification now states the pairing in clock edges, with the
partition's reading (an observation pairs with the output on the ports in its
cycle at LOOP_DELAY 0), and the model and cases follow it. The register file
now answers SLVERR to an access cut by a core reset and drops the reply of
one cut by an AXI reset.

.. list-table::
   :header-rows: 1

   * - run
     - items passed
     - failing runs
   * - bench-1
     - 6 of 9
     - refit, fits, resets
   * - bench-2 (after the fixes)
     - 8 of 9
     - refit (refit bound, see ``bench-2.rst``)
