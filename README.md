# Sibillini-RTR

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch. It links an instrument, a mass memory
and an on-board computer over nominal and redundant networks through external 8b/10b SerDes parts. Each port runs
an 8-bit-plus-K bus per direction at 50 MHz, with frame CRC, ACK/NACK and replay, and two virtual channels with
credit flow control. A fourth port, reached over SPI, configures the switch and injects and extracts packets. The
chip is one flat die in IHP SG13G2 with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs
with SEC-DED, and triplicated link state and configuration registers.

![Placed chip](doc/layout_placed.png)

## Status

Figures below come from commit `FIGURES_COMMIT` and the runs named in the table (records in `runs/`). The design
is **not signed off**: the open items are in `signoff/pending` and listed below.

TARGETS_TABLE

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design as a user guide: clocks, resets, words, frames, credit, replay, routing, SEC-DED, TMR, SPI, scan, floorplan |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings of the plan with their fixes and tests |
| `doc/models.rst` | the protocol models and the reference model |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Python 3, and the
installed `signoff` command, which is the project's sign-off. The tool commands of synthesis, layout, simulation
and equivalence live in `tools/`.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, reference model tests, synthesis, placement, equivalence, early sign-off in both modes, floorplan check |
| `make synth` | synthesized netlist in `build/synth` |
| `make place` | floorplan, pad ring, grid, scan flops and placement in `build/flow` |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks |

Make `build/` a link to a folder outside the checkout if you like; every result is rebuilt from committed files.
