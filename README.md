# Sibillini-RTR

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch. It links an instrument, a mass memory
and an on-board computer over nominal and redundant networks through external 8b/10b SerDes parts. Each port runs
an 8-bit-plus-K bus per direction at 50 MHz, with frame CRC, ACK/NACK and replay, and two virtual channels with
credit flow control. A fourth port, reached over SPI, configures the switch and injects and extracts packets. The
chip is one flat die in IHP SG13G2 with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs
with SEC-DED, and triplicated link state and configuration registers.

![Routed chip](doc/layout_routed.png)

## Status

The chip is routed, filled and sealed, and the whole sign-off has run on it, but it is **not signed off**: the
run ends SIGNOFF OPEN or FAIL on the items listed under "Open" and in `signoff/pending`. The layout and sign-off
figures below come from the sign-off run `full2` on the layout built from commit `f3779e6` (RTL, constraints and
flow as committed there); the bench, mutant and model figures from the runs named in the table. Records are in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns) | setup +1.216 ns worst, slow corner, functional mode | sign-off full2 |
| hold, every corner and mode | 0 | met; worst +0.043 ns (fast) | sign-off full2 |
| setup in scan shift (20 MHz) | 0 | met, +2.73 ns at the slow corner | sign-off full2 |
| sustained line rate, worst of six directions | at least 99% | 99.94% | bench `test=workload` |
| static IR drop at 1.25 times the workload power (83.5 mW) | 2% per rail | VDD 1.02%, VSS 0.89% (sign-off at 1x: 0.82%, limit 1.6%) | own check on full2 |
| supply EM at 1.25 times the workload power | 35% of the DC limit | worst 30.1% (Metal1 rail, VSS) | own check on full2 |
| lane_clk insertion, slow corner | 3.0 ns | mean arrival 2.17 ns from the pin; 4.37 to 4.62 ns with the board driver counted (own check not run on the final layout) | sign-off full2, run 008 |
| core_clk trunk on double-width wire | every segment | 13 taper segments at pin access (**missed**) | run 008 |
| core utilization | 53% at RTL freeze | 53.0% after scan swap, 56.0% final | run 004, sign-off full2 |
| standard cells | about 30,000 planned | 65,160 placed (50,616 logic cells synthesized) | sign-off full2 |
| scan chains | 24, balanced within 10% | 24 chains of 471 to 473 flops, 24 lockup latches | own check on final netlist |
| mutants caught | 85% of 30, 70% of 20 | 80% (24 of 30), 75% (15 of 20) | CI `ci-function` |
| coverage | 90% lines and branches | 98.9% lines, 95.6% branches | sign-off full2 |
| equivalence, final netlist against RTL | proved | proved in functional mode | `make eqcheck` on final.v |
| LVS | clean | clean | sign-off full2 |

Die 2,567 x 2,567 um, core 1,846.6 x 1,840.9 um, seven SRAMs of 0.69 mm2 in total. `VC_COUNT` is 2, chosen from the
first synthesis, which gave 63,967 logic cells at four channels (run 001); two channels come nearest the planned
30,000 with the function whole.

### Open

- The planned 30,000 cells are not reached: the function needs about 50,500 logic cells at two channels.
- `lane_clk` insertion: sign-off reads a mean arrival of 2.17 ns at the slow corner, but with the board driver's
  2.2 ns into the pad and bond pad counted it is 4.4 to 4.6 ns (run 008); the project's own clock report check
  has not run on the final layout.
- The `core_clk` trunk keeps its double-width rule except for 13 taper segments where the router narrows it at
  pin access.
- The locked routing limit puts every signal at or below Metal5; the 63 chip ports are bond pads, whose pin
  shapes lie on TopMetal2. The item stays in `signoff/pending` with that reason.
- DRC: run full2 found 1,573 markers, all from the project's own scripts (1,552 Metal3 fill pieces off the 5 nm
  grid, 11 TopMetal1 notches at the VSS pad straps, 10 fill pieces over 5 um wide). The strap and fill scripts
  were then fixed: the router reports 0 markers, and the kit's fill, TopMetal1 and density rules gave 0 on a
  private rebuild (run 009), but the sign-off DRC on the rebuilt layout did not finish before this landing. The
  extra DRC rules were left out of the sign-off for time.
- The layout at the landing commit gives every supply port a pin on each of its six pads again (a rebuild between
  runs had kept one). On it, run full4 (`--only ir,grid,slack,placement`) passed all four, with setup +1.216 ns,
  hold +0.043 ns and an IR drop of 0.22% fed from the six pads of each rail. The table's IR and EM figures are
  from full2; the own EM check has not run on the landing layout.
- Six mutants of the 30 survive; each is listed in `signoff/pending` with the reason no pin-level test reaches it.
- Flat timing across a hierarchy does not apply: the chip is one level with no hardened partition.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design as a user guide: clocks, resets, words, frames, credit, replay, routing, SEC-DED, TMR, SPI, scan, floorplan |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings of the plan with their fixes and tests |
| `doc/models.rst` | the protocol models and the reference model |
| `doc/integration.rst` | hand-off views and what the board and software must provide |
| `doc/ir_map.png`, `doc/em_map.png` | IR drop and EM maps at 1.25 times the workload power |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5,
Python 3, and the installed `signoff` command, which is the project's sign-off. The commands of synthesis,
layout, simulation and equivalence live in `tools/`.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, reference model tests, router burst bench, synthesis, placement, equivalence, early sign-off in both modes, floorplan check |
| `make synth` | synthesized netlist in `build/synth` |
| `make place`, `make cts`, `make route`, `make gds` | each layout stage in `build/flow/results`, restarting from the stage whose inputs changed |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |
| `make handoff` | GDS, netlist, abstract, timing views and parasitics per corner, constraints, pad list and maps in `build/handoff` |

Make `build/` a link to a folder outside the checkout if you like; every result is rebuilt from committed files.
