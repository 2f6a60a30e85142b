# Sibillini-RTR

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch. It links an instrument, a mass memory
and an on-board computer over nominal and redundant networks through external 8b/10b SerDes parts. Each port runs
an 8-bit-plus-K bus per direction at 50 MHz, with frame CRC, ACK/NACK and replay, and two virtual channels with
credit flow control. A fourth port, reached over SPI, configures the switch and injects and extracts packets. The
chip is one flat die in IHP SG13G2 with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs
with SEC-DED, and triplicated link state and configuration registers.

<img src="doc/layout_routed.png" alt="Routed chip, release 2.1" width="320">

Release 2.1 is the release handed over, and the build makes it. It is signed off (run 034):
`make signoff SIGNOFF_ARGS=--record` in a clean checkout of `c153da3` gave SIGNOFF PASS, its record is committed in
`4a90698`, and `signoff run signoff/sibillini-2.1.toml --release` there at `4a90698` gave SIGNOFF PASS, 30 checks,
record 23 of 23.

## Targets and results

The 2.1 column gives run 034's figures, from that clean checkout, whose final DEF and netlist the build folder
built again byte for byte. The 2.0 column gives run 033's, from commit `45f4607`, whose README also gives the
figures of releases 1.0 to 1.2.

| Target | Limit | 2.0 (run 033) | 2.1 (run 034) |
|---|---|---|---|
| setup at 118 MHz (8.474 ns), functional, slow, typical, fast corner | 0 | +1.306, +3.943, +5.361 ns | +0.792, +3.723, +5.288 ns |
| hold, every corner and mode | 0 | +0.069 ns (fast) | +0.076 ns (fast) |
| setup in scan shift (20 MHz), slow corner | 0 | +2.686 ns | +2.692 ns |
| line rate, worst of six directions | at least 99% | 99.94% | 99.94% |
| core power at the workload | at most 34 mW | 26.8 mW (58.49 less 31.66 mW of pads) | **27.1 mW** (58.79 less 31.66 mW of pads) |
| flip-flops behind clock gates | - | 7,515 of 11,322 (215 gates) | 7,515 of 11,325 (215 gates) |
| static IR drop at 1.25 times the workload power, VDD and VSS | 2% per rail | 0.141%, 0.122% | 0.140%, 0.119% |
| supply EM at 1.25 times the workload power, VDD and VSS | 35% of the DC limit | 9.1%, 9.9% | 7.7%, 9.8% (Metal1 rails) |
| lane_clk insertion, slow corner, from the board's edge | 3.0 ns | 2.18 to 2.48 ns | 2.15 to 2.44 ns |
| core_clk trunk, pad to first buffer | double width, no taper | 0.400 um on Metal2 and Metal3 | the same |
| clock wires with a non-default rule | their spacing | kept | kept |
| core utilization | 53% at RTL freeze | 57.3% final | 57.3% final |
| die area | at most 6,589,500 um2 | 6,589,489 um2 | the same outline |
| cells, synthesized and placed | 51,000 logic cells | 54,020, 69,518 | 53,772, 69,625 |
| scan chains | 24, within 10% | 471 to 473 flops, all shift | 471 to 473 flops, all 11,325 shift |
| TMR copies in the final netlist | every protected bit | 98 of 98 | 98 of 98 |
| control outputs after reset, four-state | none unknown | none | none |
| mutants caught, all and control | 85% of 30, 70% of 20 | 90.0%, 90.0% | 86.7%, 90.0% |
| coverage, lines and branches | 90% | 99.04%, 94.52% | 98.94%, 94.40% |
| equivalence and register match with the RTL | pass | pass, 3 of 35,590 points on random runs | pass, 1 of 35,599 |
| DRC (main deck, density after fill), LVS | clean | 0, clean | 0, clean |
| slew, load and fanout (electrical) | none over | none over | none over |

The project's own checks (`make own-checks`) give the IR drop, EM, clock, trunk, spacing, utilization, scan, TMR,
clock gate and reset rows, the bench's `test=workload` gives the line rate, and sign-off the rest.

## Releases

| Release | Change | Commit | Verdict |
|---|---|---|---|
| 1.0 | first release | `3072f44` | signed off (runs 017 to 019) |
| 1.1 | a write to a statistics counter subtracts the written value (ECO on 1.0) | `8c75fc4` | signed off (run 027) |
| 1.2 | receive-buffer words keep their end flag (ECO on 1.1) | `53c11a1` | not signed off: `goals` open (`signoff/pending`) |
| 2.0 | the release 1.2 function with clock gating, as a new layout | `45f4607` | signed off (run 033) |
| 2.1 | three frame layer mends (Sibillini-RTR specification, Revisions), as a new layout | `4a90698` (record of the clean-checkout sign-off of `c153da3`) | signed off (run 034) |

Releases 1.0 to 2.0, the ECO rules of 1.1 and 1.2 and the layout rules of 2.0 build and sign off at commit
`17dc421` (`make signoff-all`). The build no longer includes those rules, since release 2.1 needs none of them.

## Continuous integration

`make ci` runs on release 2.1: the bench, coverage and mutants through sign-off, the reset phase from 16 random
start states, the reference model tests, the router and clock gate unit benches, synthesis, placement, equivalence
of the placed netlist with the RTL, the early sign-off, the floorplan and scan check, and the clock gate check on
the placed netlist. It passed 12 of 12 in 11 min 13 s in a fresh clone of `b0c8377` with an empty HOME (run 034);
later commits change only the README and the run record.

## Open

- A removed edge of a gated data bank leaves one stale word that no check catches (Design review, G2).
- Mutants 1, 3, 15, 29 and 95 survive in 2.1 (run 034). 15 changes the frame length only between frames, where
  the next SDF clears it before any use, 3 changes only when a read issues, and 1, 29 and 95 are the old unreachable
  cases. A router bench catches
  mutant 102 of 2.0.
- The reference model sends an EEP for a packet whose first receive-buffer word is uncorrectable, where the
  specification discards the packet without one (found in run 034, not mended).
- `soft_reset_outbound` shows that the transmitter is busy, not that it writes in every cycle, and no test sends a
  damaged IDLE, INIT1 or INIT2 inside a frame (run 034).
- The bench's twelve runs take 63 s together, over the 40 s that keeps gate-level simulation and mutants quick.
- Release 1.2 is not signed off: `goals` stays open (runs 030 and 031, at `17dc421`).
- The function needs about 54,000 logic cells at two channels, not the first plan's 30,000.
- The protocol models (`make model`) run outside CI and were last run at RTL freeze.
- The register match is not a full proof: 1 of 35,599 compare points rests on random runs.
- The release 1.2 end flag vote cannot be tested from the pins (Design review, E1).
- The clock spacing check compares wires and patches, not vias (run 027).
- The timing ECO stage reruns by the routed database's date.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5,
Python 3, and the installed `signoff` command, which is the project's sign-off. `tools/README.rst` names the tool
of each step.

| Command | Result |
|---|---|
| `make ci` | the test command that CI runs (above) |
| `make source`, `make synth` | the patched RTL and bench in `build/release/source`, its netlist in `build/release/synth` |
| `make place`, `make gds` | the layout in `build/release/flow/results`, to the placed design or the sealed and filled GDS |
| `make signoff` | every stage to GDS, the sign-off (`signoff/sibillini-2.1.toml`) and the own checks |
| `make handoff` | the hand-off views in `build/handoff` (integration notes, Hand-off views) |

`doc/` holds the design documents and `runs/` the run records.
