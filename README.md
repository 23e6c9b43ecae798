# FUYUE-ETDFE

FUYUE-ETDFE is the envelope-tracking transmit digital front end of a
two-transmitter 5G handset transceiver, in ASAP7 at 1.0 GHz. Each of its two
chains takes one 12-bit I/Q sample per cycle and drives a 12-bit supply target
for the envelope tracker's DAC and predistorted 12-bit I/Q for the RF DAC,
aligned to each other within the cycle. A least-squares engine shared by both
chains fits the 16 x 64 predistortion tables from captured output and
observation pairs and swaps them in on a slot boundary. An AXI4-Lite register
file sets the chains up. The design has two levels: `etdfe_chain`, one chain
with its ten SRAM macros, hardened once and placed twice, and `etdfe_top`.

![etdfe_top after placement](doc/images/etdfe_top_placed.png)

*etdfe_top after global and detailed placement (run `place-1`): the two
partitions (hatched, north R0 and south MX), the spine with the engine between
them and the east column.*

**Status: not signed off.** The design is at its trial netlist: both levels
are placed at 1.0 GHz; clock trees, routing and GDS come next. The open items
are listed under "Open items" below and in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, lower chain | 1000 samples per 1000 cycles | 1000 | `mutants-1`, bench `test=sustained` |
| input to both outputs, either chain | at most 48 cycles | 48 (offset +3 or -3), 45 at offset 0 | `mutants-1`, bench `test=sustained` |
| table index to interpolator | at most 6 cycles | 5 (by construction, asserted every cycle) | `mutants-1`, every bench run |
| point pass, one chain | 1024 / LANES cycles | 1024 (LANES = 1) | `mutants-1`, bench `test=refit` |
| refit after both captures | 256 + 2048 / LANES cycles | 2284 against 2304 (LANES = 1) | `mutants-1`, bench `test=refit` |
| partition cells at synthesis | plan 21,000, limit 63,000 | 44,966 | `synth-1` |
| top cells at synthesis | plan 8,000, limit 24,000 | **73,578 (over)** | `synth-1` |
| setup slack at SS after placement, partition | at least -50 ps at this stage | -11.5 ps | `place-1` |
| setup slack at SS after placement, top | at least -50 ps at this stage | -20.7 ps (TNS -424 ps) | `place-1` |
| die outline | about 2:1 at 53% | 338.04 x 169.02 um, 52.6% | `place-1` |
| SLVT share of cells | at most 32% | 0.03% (partition), 0% (top) | `place-1` |
| clock insertion delay | 350 ps, 420 ps through the divider | not measured yet (no tree) | |
| static IR drop | 2.5% top, 0.5% partition | not measured yet (no routing) | |
| DRC, LVS, antennas | clean | not run yet (no routing) | |

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact reference model in Python, its tests and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, four-state reset bench, simulation models of the macros and kit cells |
| `tests/cases/` | testbench cases written by `model/gen_cases.py` |
| `flow/` | constraints, OpenROAD-flow-scripts configuration and hooks for both levels |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and CI steps |
| `runs/` | run table and records |

## Building and testing

Required tools, all installed on the build machine and used where they lie:
`signoff` (the project's sign-off command), OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, Python 3.11 with NumPy and pytest, and KLayout's Python module
for pictures. `build/` holds every result and is never committed.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the four-state reset check, `signoff run --only
lock,design,bench,mutants` at both levels, the flow of `etdfe_chain` through
placement with its early sign-off and floorplan check, and the top's synthesis
with its early sign-off. The last line counts the steps that passed and
failed.

Other targets: `make model-test`, `make bench`, `make four-state`,
`make chain-synth`, `make chain-place`, `make chain-views`, `make top-synth`,
`make top-place`, `make chain-check`, `make top-check`, and `make cases` to
regenerate the test cases. Each flow stage keeps its database under
`build/flow/LEVEL/` and runs again only when the content of its inputs
changes.

## Open items

- The top level is three times its size limit at synthesis (73,578 cells
  against 24,000; plan 8,000). The engine's float solver, point pass and sums
  take about 65,000 cells. Cutting it is an architecture change of the engine
  and goes through the design review first.
- No clock tree, routing, GDS, scan stitching, coverage run, equivalence,
  crossing, power or IR-drop run yet. `signoff/pending` lists every check a
  whole sign-off run would fail at this stage, with its figure or cause.
- Mutant survivors still owed better tests are listed in
  `runs/mutants-1.rst`.
- RTL freeze has not been declared; the die outline above is the first
  synthesis's.

`runs/` holds the run table and a record of each run behind the figures
above.
