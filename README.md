# Sibillini-RTR

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch. It links an instrument, a mass memory
and an on-board computer over nominal and redundant networks through external 8b/10b SerDes parts. Each port runs
an 8-bit-plus-K bus per direction at 50 MHz, with frame CRC, ACK/NACK and replay, and two virtual channels with
credit flow control. A fourth port, reached over SPI, configures the switch and injects and extracts packets. The
chip is one flat die in IHP SG13G2 with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs
with SEC-DED, and triplicated link state and configuration registers.

<img src="doc/layout_routed_2.0.png" alt="Routed chip, release 2.0" width="320">

## Targets and results

The 1.2 column gives run 030's figures (layout of `53c11a1`), which the clean-checkout `make signoff` of `9f1d7e0`
repeated (run 031). The 2.0 column gives run 033's figures (layout of `f679ce4` in the build folder), whose final DEF and
netlist a clean checkout of `e9e2b03` built again byte for byte.

| Target | Limit | 1.0 (run 017) | 1.1 (run 027) | 1.2 (run 030) | 2.0 (run 033) |
|---|---|---|---|---|---|
| setup at 118 MHz (8.474 ns), slow corner, functional | 0 | +1.070 ns | +0.072 ns | +0.099 ns | +1.306 ns |
| hold, every corner and mode | 0 | +0.075 ns (fast) | +0.075 ns (fast) | +0.075 ns (fast) | +0.069 ns (fast) |
| setup in scan shift (20 MHz), slow corner | 0 | +2.202 ns | +2.167 ns | +2.167 ns | +2.686 ns |
| line rate, worst of six directions | at least 99% | 99.94% | 99.94% | 99.94% | 99.94% |
| core power at the workload | at most 34 mW (release 2.0) | - | - | 52.1 mW (83.76 less 31.65 mW of pads, run 031) | **26.8 mW** (58.49 less 31.66 mW of pads) |
| flip-flops behind clock gates | - | 1,728 of 11,313 (48 gates) | 1,728 of 11,313 | 1,728 of 11,322 | 7,515 of 11,322 (215 gates) |
| static IR drop at 1.25 times the workload power, VDD and VSS | 2% per rail | 0.267%, 0.233% (83.47 mW) | 0.268%, 0.233% (83.58 mW) | 0.269%, 0.234% (83.76 mW) | 0.141%, 0.122% (58.49 mW) |
| supply EM at 1.25 times the workload power, VDD and VSS | 35% of the DC limit | 12.7%, 10.7% (Metal1 rails) | 12.7%, 11.0% | 12.7%, 11.0% | 9.1%, 9.9% |
| lane_clk insertion, slow corner, from the board's edge | 3.0 ns | 2.58 to 2.87 ns | 2.59 to 2.87 ns | 2.59 to 2.88 ns | 2.18 to 2.48 ns |
| core_clk trunk, pad to first buffer | double width, no taper | 0.400 um on Metal2 and Metal3, 0.17% of the DC limit | the same | the same | the same |
| clock wires with a non-default rule | its spacing | kept (run 027) | kept | kept | kept |
| core utilization | 53% at RTL freeze | 53.2% at freeze, 55.9% final | 56.7% | 57.2% | 57.3% |
| die area | at most 6,589,500 um2 | 6,589,489 um2 | outline kept | outline kept | outline kept |
| cells, synthesized and placed | 51,000 logic cells | 50,639, 64,428 | 52,910, 67,176 | 52,819, 68,764 | 54,020, 69,518 |
| scan chains | 24, within 10% | 471 to 473 flops, 24 lockup latches | 471 to 473 flops | 471 to 474 flops, all 11,322 shift | 471 to 473 flops, all 11,322 shift |
| TMR copies in the final netlist | every protected bit | 98 of 98 | 98 of 98 | 98 of 98 | 98 of 98 |
| control outputs after reset, four-state | none unknown | none | none | none | none |
| mutants caught, all and control | 85% of 30, 70% of 20 | 93% (28 of 30), 85% (17 of 20) | 93.3%, 90.0% | 93.3%, 90.0% | 90.0%, 90.0% |
| coverage, lines and branches | 90% | 99.0%, 96.0% | 99.04%, 96.31% | 99.00%, 96.25% | 99.04%, 94.52% |
| equivalence with the RTL | pass | pass, functional mode | pass, patched RTL | pass, patched RTL | pass, patched RTL |
| register match (rtl check), points on random runs | pass | pass, 4 of 35,563 | pass, 2 | pass, 4 of 35,590 | pass, 3 of 35,590 |
| DRC (main deck, density after fill), LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean |
| frozen: ports, pins, outline, clock tree, placement | kept | (start) | kept, 0 released cells moved | kept, 0 released cells moved | (new layout) |
| goal: cells added | at most 3,745 in 1.1, 1,735 in 1.2 | (start) | 3,598 | **2,133, missed** | (new layout) |
| goal: nets rerouted | at most 5,642 in 1.1, 3,877 in 1.2 | (start) | 5,592 | **4,636, missed** | (new layout) |
| slew, load and fanout (electrical) | none over | none over | none over | none over | none over |

The project's own checks give the IR drop, EM, clock, trunk, spacing, utilization, scan, TMR and reset rows, the
bench's `test=workload` gives the line rate, and sign-off the rest.

## Releases

| Release | Change | Commit | Verdict |
|---|---|---|---|
| 1.0 | first release | `3072f44` (release run at `0f46271`, RTL freeze at `996637d`) | signed off (runs 017 to 019) |
| 1.1 | a write to a statistics counter subtracts the written value, stopping at 0 | `8c75fc4` (record of the clean-checkout sign-off of `74d22af`) | signed off (run 027) |
| 1.2 | receive-buffer words keep their end flag, so an uncorrectable word never takes the next packet with it (Design review, F2) | `53c11a1` (layout and sign-off of run 030; clean-checkout `make signoff` of `9f1d7e0`, run 031) | not signed off: `goals` open (`signoff/pending`) |
| 2.0 | the release 1.2 function with clock gating, as a new layout: 26.8 mW of core power against 52.1 mW | `45f4607` (record of the clean-checkout sign-off of `e9e2b03`, and the release run) | signed off (run 033) |

Releases 1.1 and 1.2 are ECOs, built as the integration notes (Releases) describe.

## Open

- A removed edge of a gated data bank leaves one stale word that no check catches (Design review, G2).
- Release 1.2 is not signed off: `goals` stays open after four tries (runs 030 and 031).
- The function needs about 50,500 logic cells at two channels (54,020 in 2.0), not the first plan's 30,000.
- The protocol models (`make model`) run outside CI and were last run at RTL freeze.
- The register match is not a full proof on any release (4, 2, 4 and 3 compare points on random runs).
- The release 1.2 end flag vote cannot be tested from the pins (Design review, E1).
- In releases 1.0 and 1.1 an uncorrectable one-word packet takes the next packet on its VC with it (Design review, F2).
- Release 1.1 setup margin is +0.072 ns, on the scrub counter's path (run 023).
- Some bench cases cannot be aimed from the pins or rest on observed behaviour (runs 027, 029); mutant 107's catch was seen in a probe build only.
- Release 1.1's port 3 receive window lies up to 0.040 ns later than 1.0's (integration notes).
- Mutants survive: 2 of 30 in 1.0; 2, 29, 93 and 100 in 1.1 and 1.2 (run 015); 1, 3, 29, 95 and 102 in 2.0, of which a router bench catches 102 (run 033).
- The clock spacing check compares wires and patches, not vias (run 027).
- The ECO repair stage reruns by the patched database's date, the other ECO stages by content (run 031).
- Set-up lines of `flow/eco.tcl` repeat in two release 1.1 ECO scripts, since release 1.0's files stay unchanged.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5,
Python 3, and the installed `signoff` command, which is the project's sign-off. `tools/README.rst` names the tool
of each step.

| Command | Result |
|---|---|
| `make ci` | the test command that CI runs: benches, mutants, reset seeds, model tests, unit benches, synthesis, placement, equivalence, early sign-off (15 of 15 passed, run 033) |
| `make synth`, `make gds` | release 1.0's netlist in `build/synth` and layout in `build/flow/results` |
| `make lp-synth`, `make lp-gds` | release 2.0's netlist and layout in `build/lp` |
| `make signoff` | every stage to GDS, sign-off and own checks of release 2.0 |
| `make signoff-all`, `make signoff-1.0` to `make signoff-2.0` | every release in turn, or one release |
| `make check-releases` | releases 1.0 to 1.2 rebuilt and their final DEF and netlist compared with the released SHA-256 |
| `make eco1-gds`, `make eco2-gds` | the layout of release 1.1 in `build/eco1`, or of 1.2 in `build/eco2` |
| `make handoff RELEASE=2.0` | hand-off views of a release (1.0 unless given) in `build/handoff-2.0` |

`doc/` holds the design documents and `runs/` the run records.
