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

![etdfe_top after routing](doc/images/etdfe_top_final.png)

*The die after routing and the last repair (run `layout-16`), 338.04 x 169.02 um, cells only:
`u_chain0` north and `u_chain1` south (mirrored), each with its SRAM row
along the spine and its I/Q delay memory in the west third, the engine in
the spine and the register file and clock root in the east column. Made by
`make die-picture-repaired` (`scripts/die_picture.py`) from the flow's
pictures of both levels.*

**Status: not signed off.** RTL freeze is declared, with the die outline of
338.04 x 169.02 um (57,134 um2, derived in `doc/specification.rst`). The
partition `etdfe_chain` is signed off: its build by `make` in run
`layout-8` gave SIGNOFF PASS in one whole sign-off run (`signoff-7`, 27
checks), and its rebuilds from an empty build folder (`layout-13`,
`layout-14`) gave the same figures, with SIGNOFF PASS again in `signoff-10`
and `signoff-11`.

The top's RTL changed once after the freeze, for two failing tests
(`runs/verify-2.rst`): the AXI slave acts only on a complete handshake, and
the AXI clock divider is held only once the register file has taken the
reset. The top was built with it in `layout-14`, rebuilt from an empty
build folder and repaired on its routed database in `layout-16` (`make
top-repair`), which `make signoff` reads. Its whole sign-off run
(`signoff-14`) gave SIGNOFF FAIL on one item, `levels`, because the
partition's GDS, rebuilt on this machine, had no whole sign-off run of its
own yet; that run then gave SIGNOFF PASS, and a run of `--only levels` on
the top passed. Setup and hold in both modes at every corner, slew, DRC
and LVS pass, and the top's size stays open. The top is three times its
planned size, and clock insertion from `core_clk` reaches 369.8 ps against
350 ps, 0.6 ps over the 369.2 ps listed before the RTL's repair. Every miss
stands in `signoff/pending` with its figure and cause. In `layout-16` the
repair stage ran in two parts, the second resumed from the database of its
first route after a fix for the stop between them (`runs/layout-16.rst`);
it has not run in one go since that fix.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, lower chain | 1000 samples per 1000 cycles | 1000 | `verify-1`, bench `test=sustained` |
| input to both outputs, either chain | at most 48 cycles | 48 (offset +3 or -3), 45 at offset 0 | `verify-1`, bench `test=sustained` |
| table index to interpolator | at most 6 cycles | 5 (by construction, asserted every cycle) | `verify-1`, every bench run |
| point pass, one chain | 1024 / LANES cycles | 1024 (LANES = 1) | `verify-1`, bench `test=refit` |
| refit after both captures | 256 + 2048 / LANES cycles | 2284 against 2304 (LANES = 1) | `verify-1`, bench `test=refit` |
| RTL coverage, lines and branches | at least 90% | top 100% and 99.9%, partition 100% and 100% | `verify-1` |
| partition cells at synthesis | plan 21,000, limit 63,000 | 45,685 | `layout-6`, `layout-8` |
| top cells | plan 8,000, limit 24,000 | **71,359 at synthesis, 65,656 in the final netlist without buffers and ties (over)** | `layout-14`, `signoff-14` |
| die outline | about 2:1 at 53% | 338.04 x 169.02 um, 53.05% | `layout-1` |
| partition setup at SS, func | met | +0.3 ps, at the output `out_q[1]` | `signoff-7`, `signoff-10` |
| partition hold at FF | met | +12.5 ps | `signoff-7`, `signoff-10` |
| partition slew, capacitance | within Liberty's limits | pass, 0 pins over; clock slew 56.1 ps at TT against 60 | `signoff-7`, `signoff-10` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff-7`, `signoff-10`, `signoff-11` |
| top clock slew at TT | at most 60 ps | 48.6 ps, 0 pins over | `signoff-14` |
| port-register skew, top | 50 ps (core_clk), 100 ps (axi_clk) | pass; 27.2 ps (core_clk), 63.5 ps (AXI group) at SS | `signoff-14` |
| top sign-off | SIGNOFF PASS | **SIGNOFF FAIL; failed: levels (no whole run of the rebuilt partition yet), which passed in a run of its own after the partition's; open: size** | `signoff-14` |
| top setup at SS, func | met | +5.5 ps | `signoff-14` |
| top hold, func and shift | met | +13.8 ps at FF, +22.7 ps at TT, +33.6 ps at SS, the same in both modes | `signoff-14` |
| top slew | within Liberty's limits | pass, 0 pins over (worst 298.3 ps at FF against 320) | `signoff-14` |
| clock insertion delay | 350 ps, 420 ps through the divider | **core_clk up to 369.8 ps at SS, 1,956 pins over 350 ps** (latest in `u_engine/u_solver/u_store`; partition SRAM clocks up to 328.3 ps); axi_clk up to 377.9 ps and `s_axi_aclk` at 363.9 ps | `layout-16`, `make clock-insertion` |
| port-register skew, partition | at most 50 ps | 26.8 ps | `signoff-7`, `signoff-10` |
| SLVT share of cells | at most 32% | partition 0.78%, top 3.08%, die 1.79% | `layout-16`, `make utilization` |
| static IR drop, partition | 0.5% (of the 3%) | 0.466% | `signoff-7`, `signoff-10` |
| static IR drop, top | 2.5% | 1.29% (VSS; VDD 1.26%) | `signoff-14`, run of power and IR alone |
| DRC, LVS, antennas, partition | clean | pass (LVS by trace; the kit has no antenna rules) | `signoff-7` |
| DRC, LVS, top | clean | pass in the 116 of 578 windows the deck ran; LVS pass (by trace) | `signoff-14` |
| power, sustained workload | | 135.8 mW, the partitions at 65.1 mW each | `signoff-14`, run of power and IR alone |
| scan chains | at most about 800 flops, every chain shifts | partition 8 x 657 or 658 (`layout-8`); top 15 x 653 or 654 and 1 x 425 (`layout-3`); all 32 chains at the top's ports shift in the final netlists (`layout-16`) | `layout-8`, `layout-3`, `layout-16` |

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

It runs the model's tests, the four-state reset check, the two-state
power-up check, `signoff run --only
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
| two-state power-up: every state of the reset controller's and divider's flops and random power-ups, AXI reset before `s_axi_aclk` stops | `make power-up` | the RTL before `de5beb6` (`scripts/power_up.sh FOLDER`, `runs/verify-2.rst`) |
| hand-off: every file present, every module defined, SPEF design names, setup and hold arcs at every data input, an arc at every AXI output, every arc related to an input | run by `make handoff` | `make handoff-cases` |
| AXI port timing of the functional views at the chip level, against the 800 ps budgets | `make handoff-timing` | `make handoff-cases` |
| bus plan against the routed databases | `make bus-plan` | `make bus-plan-bad` |
| floorplan, pins, macros, supplies and scan chains of a placed level | `make chain-check`, `make top-check` | its record in `runs/` |

Flow targets, each keeping its database under `build/flow/LEVEL/` and running
again only when the content of its inputs changes: `chain-synth`,
`chain-floorplan`, `chain-place`, `chain-cts`, `chain-grt`, `chain-route`,
`chain-eco` (the repair after routing), `chain-final`, `chain-views`, and
the same for `top` without views. The top's repair runs in two rounds of
one corner each (slow, then fast), because its generated AXI clocks are
timed wrongly with both corners loaded. Its first round changes the top's
clock tree on the routed database (`flow/top/clock_eco.tcl`): the tree
builder's late delay buffers, leaves and clock gates are taken out or moved
to earlier branches. It places both rounds' repairs first and then routes every net
of the top once from its guides, and ends with a threshold swap that
changes no wire. `make top-repair` (`flow/top_repair.mk`) then repairs that
routed result in rounds of one corner and one mode each: at SS a clock
gate moved off a via spacing marker, the late clock branches taken in and
the slew drivers sized, then an incremental route of those changes; then
setup and hold at SS, hold at FF in func, and hold at FF and SS in shift
with `scan_en` left free, then an incremental route of the nets that these
rounds changed. Its database (`build/flow/top/repaired.odb`) is the one
that sign-off, the own checks and the hand-off read.
`make handoff` writes the hand-off views into `build/handoff/` (the top's
and the partition's netlists and SPEF, Liberty for each mode and corner
written under the sign-off constraints, with the AXI arcs measured by
`flow/top/axi_arcs.tcl`) and checks them, `make handoff-timing` times the
AXI ports from the functional views as the chip level reads them, and
`make top-power-sources` writes the bump feed points for the top's drop analysis.
`make cases` regenerates the test cases.

## RTL freeze

The RTL is frozen. A later change of the RTL needs a reason from a report, a
review or a failing test. The die outline is fixed with it at
338.04 x 169.02 um, with a core of 335.88 x 166.86 um.

## Open items

- The top level is three times its size limit (65,656 cells in its final
  netlist against 24,000; plan 8,000). The engine's float solver, point
  pass and sums take about 65,000 cells. Cutting it is an architecture
  change of the engine and goes through the design review first.
- Clock insertion delay from `core_clk`, 369.8 ps against 350 (1,956
  register pins over, the latest in `u_engine/u_solver/u_store` and
  `u_engine/u_points`), 0.6 ps over the 369.2 ps listed before the RTL's
  repair. The tree builder padded the top's tree to a far branch and runs
  its trunk west to x 168 um and back east. The repair stage's clock pull
  takes out the delay buffers it can; the last one on the latest
  registers' path, `delaybuf_24_core_clk`, is held by the pull's floor,
  and taking it out anyway made the latest register later
  (`runs/layout-16.rst`). Closing the rest needs a new tree for the top.
- The top's `levels` item needs a whole sign-off run of the partition
  rebuilt on this machine, and `signoff-14` ran before one; the item
  passed in a run of its own afterwards, so no whole run of the top has
  given SIGNOFF OPEN on this database yet. The whole run counted no power
  for the partitions for the same reason (5.5 mW); the power and IR
  groups run again after the partition's run gave 135.8 mW and 1.29%.
- `make top-repair` ran in two parts in `layout-16`: its rounds after the
  first route stopped with EST-0104 until `flow/top/repair_eco.tcl` was
  added, and the stage was resumed from its first route's database. It has
  not run in one go since, and a run from `make` is expected, not shown,
  to give the same database.
- Each incremental route of the top runs whole-die passes of about 12
  minutes and has stopped on DRT-1231 (a pin without access point) on pins
  that no round touched, three times in `layout-16`; the stage removes
  those nets' wires and routes again, and gives up after four tries. The
  router's cause was not traced.
- The partition meets setup at SS by 0.3 ps, at the output `out_q[1]`
  (`signoff-7`). The buffer swap skips paths to ports, because OpenSTA
  crashes on their points.
- The bench's cancel sweep passes with a cancel window of 6 cycles instead
  of 4 (`runs/verify-2.rst`).
- `signoff/pending` lists every check that fails, with its figure or cause.

`runs/` holds the run table and a record of each run behind the figures
above.
