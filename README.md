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

![etdfe_chain after routing](doc/images/etdfe_chain_final.png)

*The `etdfe_chain` partition after routing (run `layout-3`), 295.92 x
60.22 um, cells only: the SRAM row along the inner (south) edge at the east
end, the I/Q delay memory in the west third, the logic around them. Drawn by
the flow's final report and scaled down.*

**Status: not signed off.** RTL freeze is declared, with the die outline of
338.04 x 169.02 um (57,134 um2, derived in `doc/specification.rst`). The
partition has been rebuilt with a shallower clock tree and its scan chains
in clock leaf order, through routing, fill and GDS and through `signoff run`
(runs `layout-3` and `signoff-2`). The top was built again on its views
through scan, clock tree and global routing, and its detailed routing is
the next work, followed by its GDS and its own sign-off run. Every miss
stands in `signoff/pending` with its figure and cause.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, lower chain | 1000 samples per 1000 cycles | 1000 | `verify-1`, bench `test=sustained` |
| input to both outputs, either chain | at most 48 cycles | 48 (offset +3 or -3), 45 at offset 0 | `verify-1`, bench `test=sustained` |
| table index to interpolator | at most 6 cycles | 5 (by construction, asserted every cycle) | `verify-1`, every bench run |
| point pass, one chain | 1024 / LANES cycles | 1024 (LANES = 1) | `verify-1`, bench `test=refit` |
| refit after both captures | 256 + 2048 / LANES cycles | 2284 against 2304 (LANES = 1) | `verify-1`, bench `test=refit` |
| RTL coverage, lines and branches | at least 90% | top 100% and 99.9%, partition 100% and 100% | `verify-1` |
| partition cells at synthesis | plan 21,000, limit 63,000 | 45,685 | `layout-1` |
| top cells at synthesis | plan 8,000, limit 24,000 | **71,463 (over)** | `layout-1` |
| die outline | about 2:1 at 53% | 338.04 x 169.02 um, 53.05% | `layout-1` |
| partition setup at SS, func | met | **-54.6 ps, 42 endpoints, from `rst_n`** | `signoff-2` |
| partition hold at FF | met | +9.8 ps | `signoff-2` |
| top setup at SS after global routing | met | +0.004 ps (flow's own figure) | `layout-3` |
| clock insertion delay | 350 ps, 420 ps through the divider | partition's own tree 131.6 to 226.8 ps; **mean arrival of the top's registers 318 ps, the partitions' 305 ps and the AXI registers' 334 ps, single registers up to about 440 ps (placement parasitics)** | `layout-3` |
| port-register skew, partition | at most 50 ps | **53.1 ps at SS, 5 of 504 registers** | `signoff-2` |
| SLVT share of cells | at most 32% | partition 0.78%, top 2.30% at global route | `layout-3` |
| static IR drop, partition | 0.5% (of the 3%) | 0.466% | `signoff-2` |
| static IR drop, top | 2.5% | not run (top not routed) | |
| DRC, LVS, antennas, partition | clean | pass (LVS by trace; the kit has no antenna rules) | `signoff-2` |
| scan chains | at most about 800 flops, every chain shifts | partition 8 x 657 or 658, all shift in the routed netlist; top 15 x 653 or 654 and 1 x 425, all 32 chains at the top's ports shift in its global-route netlist | `layout-3` |

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, bus plan |
| `model/` | bit-exact reference model in Python, its tests and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and partition testbenches, four-state reset bench, simulation models of the macros and kit cells |
| `tests/cases/` | testbench cases written by `model/gen_cases.py`, and the bad inputs of the own checks |
| `flow/` | constraints, OpenROAD-flow-scripts configuration and hooks for both levels (scan, clock trunk and balance, power grids), the bus plan's data |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks and CI steps |
| `runs/` | run table and records |

## Building and testing

Required tools, all installed on the build machine and used where they lie:
`signoff` (the project's sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its
Python module, ImageMagick for scaling pictures, and Python 3.11 with NumPy
and pytest. `build/` holds every result and is never committed.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the four-state reset check, `signoff run --only
lock,design,bench,mutants` and `--only coverage` at both levels, the flow of
`etdfe_chain` through placement with its early sign-off and the floorplan
and scan check, and the top's synthesis with its early sign-off. The last
line counts the steps that passed and failed.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff
run` on the partition and then on the top, and then the project's own
checks. It takes hours and runs outside CI. The own checks cover what the
command does not measure, and each has a bad input on which it is seen to
fail:

| check | target | bad input |
|---|---|---|
| flat timing across both levels, both modes, SS and FF | `make flat-timing` | `make measure-cases` |
| clock insertion from `core_clk` and to `s_axi_aclk`, skew at port groups | `make clock-insertion` | `make measure-cases` |
| utilization per level and of the die, SLVT share | `make utilization` | `make measure-cases` |
| scan shift through every chain of the final netlists | `make scan-shift-chain`, `make scan-shift-top` | `make scan-shift-bad` |
| four-state reset, no unknown control output | `make four-state` | its record in `runs/` |
| bus plan against the routed databases | `make bus-plan` | `make bus-plan-bad` |
| floorplan, pins, macros, supplies and scan chains of a placed level | `make chain-check`, `make top-check` | its record in `runs/` |

Flow targets, each keeping its database under `build/flow/LEVEL/` and running
again only when the content of its inputs changes: `chain-synth`,
`chain-floorplan`, `chain-place`, `chain-cts`, `chain-grt`, `chain-route`,
`chain-final`, `chain-views`, and the same for `top` (without views).
`make handoff` writes the top's hand-off views into `build/handoff/`, and
`make top-power-sources` the bump feed points for the top's drop analysis.
`make cases` regenerates the test cases.

## RTL freeze

The RTL is frozen. A later change of the RTL needs a reason from a report, a
review or a failing test. The die outline is fixed with it at
338.04 x 169.02 um, with a core of 335.88 x 166.86 um.

## Open items

- The top level is three times its size limit at synthesis (71,463 cells
  against 24,000; plan 8,000). The engine's float solver, point pass and sums
  take about 65,000 cells. Cutting it is an architecture change of the engine
  and goes through the design review first.
- The top's detailed routing has not finished. Run `layout-3` took the
  top's own cells from 87,177 to 76,706 at global route, mostly hold
  buffers, and moved long wires off M2 and M3, and its first two
  iterations took 36 and 59 minutes at 8 threads against 85 and 127 in
  `layout-2`. Until the top is routed it has no GDS and no
  sign-off run, and neither have flat timing, insertion delay across the
  levels, the top's IR drop, the hand-off views, the top's final scan shift
  and its bus plan figures.
- Insertion delay is still over the 350 ps allowed at the top. The
  partition's own tree is now 131.6 to 226.8 ps, but most of the top's
  registers sit behind clock gates, and the tree builder delays the free
  registers to meet them, so the top's tree is about 360 ps deep
  (`layout-3`).
- With both corners loaded, the flow gives the generated AXI clocks the slow
  corner's latency at the fast corner too. The flow's hold repair therefore
  skips the AXI ports and the paths from `core_clk` into `axi_clk`, and
  sign-off's figures at each corner decide (`layout-2`, `layout-3`).
- The partition misses setup by 55 ps on paths from `rst_n` to the capture
  unit's clock gates, the port skew by 3 ps and slew at 74 pins. A shorter
  reset path into the partition and a repair stage after routing are the
  next work (`signoff-2`).
- `signoff/pending` lists every check that fails, with its figure or cause.

`runs/` holds the run table and a record of each run behind the figures
above.
