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

*The die after routing (run `layout-5`), 338.04 x 169.02 um, cells only:
`u_chain0` north and `u_chain1` south (mirrored), each with its SRAM row
along the spine and its I/Q delay memory in the west third, the engine in
the spine and the register file and clock root in the east column. Made by
`make die-picture` (`scripts/die_picture.py`) from the flow's pictures of
both levels.*

**Status: not signed off.** RTL freeze is declared, with the die outline of
338.04 x 169.02 um (57,134 um2, derived in `doc/specification.rst`). The
partition `etdfe_chain` is signed off: its build by `make` in run
`layout-8`, with the clock trees of `clock-2` and the threshold swap after
the repair stage, gave SIGNOFF PASS in one whole sign-off run
(`signoff-7`, 27 checks). The top is not: it was last routed in
`layout-5` on the partition of `layout-4`, and its sign-off run was cut
short with the build machine. Its builds on the newer partitions
(`layout-7` on that of `layout-6`, `layout-9` on the signed-off one) are
recorded as far as they reached. `layout-9` and `layout-10` routed with no
violations, and in both the repair after routing stopped when the router
failed with DRT-1231 on pins of cells that the repair had not touched.
Every miss stands in `signoff/pending` with its figure and cause.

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
| top cells | plan 8,000, limit 24,000 | **71,428 at synthesis, 65,778 in the final netlist without buffers and ties (over)** | `layout-7`, `signoff-3` |
| die outline | about 2:1 at 53% | 338.04 x 169.02 um, 53.05% | `layout-1` |
| partition setup at SS, func | met | +0.3 ps, at the output `out_q[1]` | `signoff-7` |
| partition hold at FF | met | +12.5 ps | `signoff-7` |
| partition slew, capacitance | within Liberty's limits | pass, 0 pins over; clock slew 56.1 ps at TT against 60 | `signoff-7` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff-7` |
| top setup at SS, func | met | **-28.4 ps, 23 endpoints, routed before repair** (flat across both levels on `layout-3`: -48.2 ps) | `layout-5`, `signoff-3` |
| top hold, func and shift | met | **-70.0 ps at SS in func (1 endpoint, `scan_in[31]`), -14.2 ps at FF (34, AXI inputs); shift -66.5 ps at SS (1) and -39.3 ps at FF (37)**, routed before repair | `layout-5` |
| clock insertion delay | 350 ps, 420 ps through the divider | **core_clk up to 428.4 ps at SS, 12,207 pins over 350 ps**; axi_clk up to 406.2 ps and `s_axi_aclk` at 386.0 ps; tree trials on placement copies 370.3 ps | `signoff-3`, `make clock-insertion`; `clock-2` |
| port-register skew, partition | at most 50 ps | 26.8 ps | `signoff-7` |
| SLVT share of cells | at most 32% | partition 0.78%, top 2.51% | `signoff-3`, `layout-5`, `make utilization` |
| static IR drop, partition | 0.5% (of the 3%) | 0.466% | `signoff-7` |
| static IR drop, top | 2.5% | **VDD 8.84% on one row next to a partition, every other row within 1.4%**; VSS 1.29% | `signoff-3` |
| DRC, LVS, antennas, partition | clean | pass (LVS by trace; the kit has no antenna rules) | `signoff-7` |
| DRC, LVS, top | clean | pass (DRC on 116 of 578 windows, LVS by trace) | `signoff-3` |
| power, sustained workload | | 136.4 mW, both partitions at their own 65.2 mW | `signoff-3` |
| scan chains | at most about 800 flops, every chain shifts | partition 8 x 657 or 658 (`layout-8`); top 15 x 653 or 654 and 1 x 425 (`layout-3`); all 32 chains at the top's ports shift in the final netlists (`layout-5`) | `layout-8`, `layout-3`, `layout-5` |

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
`chain-eco` (the repair after routing), `chain-final`, `chain-views`, and
the same for `top` without views. The top's repair runs in two rounds of
one corner each (slow, then fast), because its generated AXI clocks are
timed wrongly with both corners loaded.
`make handoff` writes the top's hand-off views into `build/handoff/`, and
`make top-power-sources` the bump feed points for the top's drop analysis.
`make cases` regenerates the test cases.

## RTL freeze

The RTL is frozen. A later change of the RTL needs a reason from a report, a
review or a failing test. The die outline is fixed with it at
338.04 x 169.02 um, with a core of 335.88 x 166.86 um.

## Open items

- The top level is three times its size limit (65,778 cells in its final
  netlist against 24,000; plan 8,000). The engine's float solver, point
  pass and sums take about 65,000 cells. Cutting it is an architecture
  change of the engine and goes through the design review first.
- Insertion delay is over the 350 ps allowed: the partitions' registers
  reach 428 ps (the trunk to their pins and their own tree of up to
  227 ps), and the top's registers are balanced to them (`signoff-3`). It
  needs a shorter tree at both levels.
- The tree builder put 21 delay buffers ahead of the clock mux's test
  input, so in shift mode the AXI registers take the clock at 855 ps and
  miss hold by up to 500 ps (`signoff-3`). The balance script now takes
  them off and feeds the input from an earlier tree net; in a trial of the
  tree stage, shift hold at SS went from -262.3 to +17.8 ps. The tree
  stages of `layout-9` and `layout-10` took 19 such buffers off; shift
  hold on a routed top has not been timed since.
- With both corners loaded, the flow gives the generated AXI clocks the
  slow corner's latency at the fast corner too, so its hold repair skips
  the AXI ports and the paths between `axi_clk` and `core_clk`. Sign-off
  and flat timing find hold misses at FF at the AXI inputs only (-13.9 ps,
  `signoff-3`). The repair stage after routing (`flow/scripts/eco.tcl`)
  now runs on the top in two rounds of one corner each, with those cuts
  lifted. Its first round repairs the routed top of `layout-10` to an
  estimated +0.2 ps of setup and +10.2 ps of hold at SS.
- The repair's routing at the top stops with DRT-1231 (a pin without
  access point) on cells that the repair did not touch, in `layout-7`,
  `layout-9` and `layout-10`. Rerouting the named nets in a new session
  meets another pin each time. Moved cells and changed access points were
  ruled out (`layout-10`). The next build either repairs the top with
  margin before detailed routing or routes every net again after the
  repair (1 h 44 min).
- The top's VDD drop is 8.84% on the row next to `u_chain1`, whose rail
  had no via west of the east column. The partition grid's halo is now
  0.5 um, which connects it in a floorplan trial, for the next top run.
- The top's RTL proof left 292 registers without a partner and found 318
  next states different, all in the engine (`signoff-3`). The engine's RTL
  was then written as synthesis builds it (commit `41a0c92`), and
  `signoff run --only rtl` passes on the synthesised netlist. It has not
  been run on a final netlist of the top since.
- The top's gate-level simulation fails from random starts on an
  assertion in the partition's RTL that runs before reset reaches it; the
  fix renumbers the partition's synthesised nets and lands with its next
  rebuild (`signoff-3`).
- The partition meets setup at SS by 0.3 ps, at the output `out_q[1]`
  (`signoff-7`). The threshold swap after the repair skips paths to ports,
  because OpenSTA crashes on their points, so nothing in the flow works on
  that path.
- The bus plan's partition part is set from `layout-8` (20 buses over
  60 um) and its top part from the routed database of `layout-10` before
  the repair (29 buses), and both pass on those databases;
  `doc/bus_plan.rst` is written from them. `make bus-plan` reads the top's
  final database, which no build on this partition has made yet.
- `signoff/pending` lists every check that fails, with its figure or cause.

`runs/` holds the run table and a record of each run behind the figures
above.
