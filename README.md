# Sibillini-RTR

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch. It links an instrument, a mass memory
and an on-board computer over nominal and redundant networks through external 8b/10b SerDes parts. Each port runs
an 8-bit-plus-K bus per direction at 50 MHz, with frame CRC, ACK/NACK and replay, and two virtual channels with
credit flow control. A fourth port, reached over SPI, configures the switch and injects and extracts packets. The
chip is one flat die in IHP SG13G2 with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs
with SEC-DED, and triplicated link state and configuration registers.

<img src="doc/layout_routed.png" alt="Routed chip, release 2.1" width="320">

Release 2.1 is the release handed over, and the build makes it. Its layout was built again in run 035 so that the
GDS keeps the kit's TopVia2, slit, GatPoly filler end cap and wide TopMetal2 space rules, which the sign-off does
not judge on this die; its RTL, bench and netlist from synthesis are those of run 034. It is signed off (run 035):
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of `034e5db` built the layout again, with the same final DEF
and netlist as the build folder, and gave SIGNOFF PASS, 29 checks, record 23 of 23 (the lock check is not applicable
outside the project's folder; it passed in the build folder, 2 of 2), and its 12 own checks passed, the new window
check of the kit's rules among them (`make check-drc-windows`, 27 windows, no marker).

## Targets and results

The 2.1 column gives run 035's figures, from that clean checkout's release sign-off and own checks; the build
folder's run gave the same. The 2.0 column gives run 033's, from commit `45f4607`, whose README also gives the
figures of releases 1.0 to 1.2.

| Target | Limit | 2.0 (run 033) | 2.1 (run 035) |
|---|---|---|---|
| setup at 118 MHz (8.474 ns), functional, slow, typical, fast corner | 0 | +1.306, +3.943, +5.361 ns | +0.728, +3.699, +5.284 ns |
| hold, every corner and mode | 0 | +0.069 ns (fast) | +0.074 ns (fast) |
| setup in scan shift (20 MHz), slow corner | 0 | +2.686 ns | +2.691 ns |
| line rate, worst of six directions | at least 99% | 99.94% | 99.94% |
| core power at the workload | at most 34 mW | 26.8 mW (58.49 less 31.66 mW of pads) | **27.1 mW** (58.79 less 31.66 mW of pads) |
| flip-flops behind clock gates | - | 7,515 of 11,322 (215 gates) | 7,515 of 11,325 (215 gates) |
| static IR drop at 1.25 times the workload power, VDD and VSS | 2% per rail | 0.141%, 0.122% | 0.141%, 0.119% |
| supply EM at 1.25 times the workload power, VDD and VSS | 35% of the DC limit | 9.1%, 9.9% | 7.7%, 9.8% (Metal1 rails) |
| lane_clk insertion, slow corner, from the board's edge | 3.0 ns | 2.18 to 2.48 ns | 2.15 to 2.44 ns |
| core_clk trunk, pad to first buffer | double width, no taper | 0.400 um on Metal2 and Metal3 | the same |
| clock wires with a non-default rule | their spacing | kept | kept |
| core utilization | 53% at RTL freeze | 57.3% final | 57.3% final |
| die area | at most 6,589,500 um2 | 6,589,489 um2 | the same outline |
| cells, synthesized and placed | 51,000 logic cells | 54,020, 69,518 | 53,772, 69,622 |
| scan chains | 24, within 10% | 471 to 473 flops, all shift | 471 to 473 flops, all 11,325 shift |
| TMR copies in the final netlist | every protected bit | 98 of 98 | 98 of 98 |
| control outputs after reset, four-state | none unknown | none | none |
| mutants caught, all and control | 85% of 30, 70% of 20 | 90.0%, 90.0% | 86.7%, 90.0% |
| coverage, lines and branches | 90% | 99.04%, 94.52% | 98.94%, 94.40% |
| equivalence and register match with the RTL | pass | pass, 3 of 35,590 points on random runs | pass, 1 of 35,599 |
| DRC (main deck, density after fill), LVS | clean | 0, clean | 0, clean |
| the kit's extra and recommended rules in 27 windows of the GDS, wide TopMetal2 space on the whole die (own check) | clean | not run | 0 (the kit's recommended pad rules at the bond pads noted, see Known issues) |
| slew, load and fanout (electrical) | none over | none over | none over |

The project's own checks (`make own-checks`) give the IR drop, EM, clock, trunk, spacing, utilization, scan, TMR,
clock gate, reset and window DRC rows, the bench's `test=workload` gives the line rate, and sign-off the rest.

## Releases

| Release | Change | Commit | Verdict |
|---|---|---|---|
| 1.0 | first release | `3072f44` | signed off (runs 017 to 019) |
| 1.1 | a write to a statistics counter subtracts the written value (ECO on 1.0) | `8c75fc4` | signed off (run 027) |
| 1.2 | receive-buffer words keep their end flag (ECO on 1.1) | `53c11a1` | not signed off: `goals` open (`signoff/pending`) |
| 2.0 | the release 1.2 function with clock gating, as a new layout | `45f4607` | signed off (run 033) |
| 2.1 | three frame layer mends (Sibillini-RTR specification, Revisions), as a new layout; layout built again for the kit's rules | `034e5db` (run 035; run 034's layout at `4a90698` breaks the kit's TopVia2, slit, GatPoly end cap and wide-space rules) | signed off (run 035) |

Releases 1.0 to 2.0, the ECO rules of 1.1 and 1.2 and the layout rules of 2.0 build and sign off at commit
`17dc421` (`make signoff-all`). The build no longer includes those rules, since release 2.1 needs none of them.

## Continuous integration

`make ci` runs on release 2.1: the bench, coverage and mutants through sign-off, the reset phase from 16 random
start states, the reference model tests, the router and clock gate unit benches, synthesis, placement, equivalence
of the placed netlist with the RTL, the early sign-off, the floorplan and scan check, and the clock gate check on
the placed netlist. It passed 12 of 12 in 777 s in a fresh clone of `2d73935` with an empty HOME, beside the
release sign-off at low priority (run 035); later commits change only the README and the run record.

## Known issues

- The kit's recommended pad rules Pad.kR, Pad.d1R and Pad.fR_M2 to Pad.fR_TM2 fail at the bond pads, where the bond
  pad cell of the flow's platform meets the kit's I/O cell. Each bond pad has 144 TopVia2 cuts under its opening
  (Pad.kR), the I/O cell's Activ stands 8.1 um from the opening against 11.2 um recommended (Pad.d1R), and the
  metal that leaves the pad is shorter than 7 um along part of its edge (Pad.fR). In the 18 pad windows of the own
  check: Pad.kR 2,592, Pad.d1R 30, Pad.fR 303 markers; on the whole die the kit's main rules give 998 Pad.fR
  markers (run 035). The sign-off notes those 998 without counting them and does not run the extra rules that hold
  Pad.kR and Pad.d1R. Not mended: the bond pad cell is the platform's.
- The kit's off-grid rule (metal1_pin_Offgrid) marks Metal1 pin shapes of the SRAM macros, 4,096 markers in all:
  1,024 inside the kit's SRAM cells and 1,024 at each of the three retry-buffer SRAMs, which stand rotated or
  mirrored (the kit's run_drc.py on the whole die, main rules, run 035). They are the kit's drawing; the sign-off
  takes the SRAMs as black boxes. Not mended.
- The window check judges 27 windows, not the whole die, and leaves out markers in cells that a window cuts. The
  sign-off's main rules cover the whole die; the kit's extra and recommended rules elsewhere are not judged.
- The kit's TM2.bR rule reported nothing on two TopMetal2 rings 3 um apart; `signoff/checks/wide_space.drc` stands
  in for it.

## Open

- A removed edge of a gated data bank leaves one stale word that no check catches (Design review, G2).
- Mutants 1, 3, 15, 29 and 95 survive in 2.1 (runs 034 and 035). 15 changes the frame length only between frames, where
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
