# Sibillini-RTR

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch. It links an instrument, a mass memory
and an on-board computer over nominal and redundant networks through external 8b/10b SerDes parts. Each port runs
an 8-bit-plus-K bus per direction at 50 MHz, with frame CRC, ACK/NACK and replay, and two virtual channels with
credit flow control. A fourth port, reached over SPI, configures the switch and injects and extracts packets. The
chip is one flat die in IHP SG13G2 with a pad ring of 83 pads, a core clocked at 118 MHz, seven single-port SRAMs
with SEC-DED, and triplicated link state and configuration registers.

<img src="doc/layout_routed.png" alt="Routed chip" width="320">

## Targets and results

Release 1.0 is signed off, and so is release 1.1, an ECO on its layout. Release 1.2, an ECO on the layout of 1.1,
is built but not signed off: its sign-off gives SIGNOFF OPEN, every check passing but `goals`, whose row stands
open in `signoff/pending` (run 030, layout of `53c11a1`). `make signoff` from a clean checkout of `9f1d7e0` gave
SIGNOFF PASS for releases 1.0 and 1.1 and SIGNOFF OPEN for release 1.2, with every own check passing and each
record met (run 031). The 1.2 column gives run 030's figures, which that run repeated.

| Target | Limit | 1.0 (run 017) | 1.1 (run 027) | 1.2 (run 030) |
|---|---|---|---|---|
| core clock 118 MHz (8.474 ns), setup at the slow corner, functional mode | 0 | +1.070 ns | +0.072 ns | +0.099 ns |
| hold, every corner and mode | 0 | +0.075 ns (fast) | +0.075 ns (fast) | +0.075 ns (fast) |
| setup in scan shift (20 MHz), slow corner | 0 | +2.202 ns | +2.167 ns | +2.167 ns |
| sustained line rate, worst of six directions | at least 99% | 99.94% | 99.94% | 99.94% |
| static IR drop at 1.25 times the workload power, six pads a rail, VDD and VSS | 2% per rail | 0.267%, 0.233% (83.47 mW) | 0.268%, 0.233% (83.58 mW) | 0.269%, 0.234% (83.76 mW) |
| supply EM at 1.25 times the workload power, VDD and VSS | 35% of the DC limit | 12.7%, 10.7% (Metal1 rails) | 12.7%, 11.0% | 12.7%, 11.0% |
| lane_clk insertion, slow corner, from the board's edge | 3.0 ns | 2.58 to 2.87 ns | 2.59 to 2.87 ns | 2.59 to 2.88 ns |
| core_clk trunk, pad to first buffer | double width, no taper | 0.400 um on Metal2 and Metal3, 0.17% of the DC limit | the same | the same |
| clock wires drawn with a non-default rule | the rule's spacing | kept (run 027) | kept | kept |
| core utilization | 53% at RTL freeze | 53.2% at freeze, 55.9% final | 56.7% final | 57.2% final |
| die area | at most 6,589,500 um2 | 6,589,489 um2 | the same, outline kept | the same, outline kept |
| cells, synthesized and placed | 51,000 logic cells planned | 50,639, 64,428 | 52,910, 67,176 | 52,819, 68,764 |
| scan chains | 24, balanced within 10% | 24 of 471 to 473 flops, 24 lockup latches | 24 of 471 to 473 flops | 24 of 471 to 474 flops, all 11,322 scan flops shift |
| TMR copies in the final netlist | every protected bit | 98 of 98 | 98 of 98 | 98 of 98 |
| control outputs after reset, four-state | none unknown | none unknown | none unknown | none unknown |
| mutants caught, all and control | 85% of 30, 70% of 20 | 93% (28 of 30), 85% (17 of 20) | 93.3%, 90.0% | 93.3%, 90.0% |
| coverage, lines and branches | 90% | 99.0%, 96.0% | 99.04%, 96.31% | 99.00%, 96.25% |
| equivalence with the RTL | pass | pass in functional mode | pass against the patched RTL and its synthesis | pass against the patched RTL and its synthesis |
| register match with the RTL (rtl check) | pass | pass, no `[[retimed]]` entry, 4 of 35,563 compare points on random runs (not a full proof) | pass, 2 compare points on random runs (not a full proof) | pass, 4 of 35,590 compare points on random runs (not a full proof) |
| DRC (main deck and density after fill), LVS | clean | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| frozen: ports, pins, pin order, outline, clock tree, placement | kept | (start) | kept, 0 released cells moved, the 850 swept cells listed | kept, 0 released cells moved, the 545 swept cells, 9 added flip-flops and 3 copied clock leaf buffers listed |
| goal: cells added | at most 3,745 in 1.1, 1,735 in 1.2 | (start) | 3,598 | **2,133, missed** |
| goal: nets rerouted | at most 5,642 in 1.1, 3,877 in 1.2 | (start) | 5,592 | **4,636, missed** |
| slew, load and fanout limits (electrical) | none over | none over | none over | none over |

Timing, mutants, coverage, equivalence, register match, die area, cell counts, DRC, LVS, the frozen table and the
ECO goals come from sign-off. IR drop, EM, the clock insertion, the trunk, the clock spacing, utilization, scan
chains, TMR copies and the four-state reset come from the project's own checks, and the line rate from the bench's
`test=workload`. The extra DRC rules are left out, as a release of over 10,000 cells does.

Sign-off's register match notes that it is not a full proof on either release. In release 1.0, 4 of 35,563 compare
points rest on random runs of 20,000 cycles: bit 0 of `frame_crc` in the frame receivers of ports 2 and 3, bit 7
of `region_credit` of router output 1, and one more. In release 1.1, 2 points do, and in release 1.2 4 (3 in run
029). Run 014 lists only the `frame_crc[0]` pair.

## Releases

| Release | Change | Commit | Verdict |
|---|---|---|---|
| 1.0 | first release | `3072f44` (release run at `0f46271`, RTL freeze at `996637d`) | signed off (runs 017 to 019) |
| 1.1 | a write to a statistics counter subtracts the written value, stopping at 0 | `8c75fc4` (record of the clean-checkout sign-off of `74d22af`) | signed off (run 027) |
| 1.2 | receive-buffer words keep their end flag, so an uncorrectable word never takes the next packet with it (Design review, F2) | `53c11a1` (layout and sign-off of run 030; clean-checkout `make signoff` of `9f1d7e0`, run 031) | not signed off: `goals` open (`signoff/pending`) |

Release 1.0 froze its RTL at `996637d`, and no RTL file has changed since. Its outline was fixed at RTL freeze (die
2,567 x 2,567 um, core 1,846.56 x 1,840.86 um), as the specification derives it. `make signoff` from a clean
checkout of `26c0fb6` gave SIGNOFF PASS for `sibillini` with all eight project checks passed (run 017). The release
run, `signoff run signoff/sibillini.toml --release`, passed at `0f46271` with every figure within 2% of that
record (run 018), and `make handoff` built every view there. The clean-checkout `make signoff` of the release
commit `3072f44` (run 019), and of both releases at `8934778` (run 024), `26e6de5` (run 026) and `74d22af` (run
027), and of all three releases at `9f1d7e0` (run 031), gave SIGNOFF PASS with the same figures. Apart from what builds the ECOs, the commits after `0f46271` change
only documents and run records, and release 1.0 rebuilds with the same final DEF and netlist (SHA-256 compared in
runs 026 and 027).

Release 1.1 is a functional ECO on the release 1.0 layout. A write to a statistics counter now subtracts the
written value, stopping at 0, so that a host that writes back what it read loses no event (specification,
Revisions). Its RTL and bench changes are patches in `eco/`, and its own sign-off
configuration, `signoff/sibillini-eco1.toml`, has a `[frozen]` table that starts at the released final database.
`make signoff ECO1_SIGNOFF_ARGS=--record` from a clean checkout of `74d22af` (run 027, 119 minutes) gave SIGNOFF
PASS for both releases with 9 of 9 own checks on each layout. Release 1.0's record was compared within 2%, and
release 1.1's was written and committed as `8c75fc4`. `signoff run signoff/sibillini-eco1.toml --release` then
passed at `8c75fc4` (30 checks, record 22 of 22 within 2%), and `make handoff RELEASE=1.1` built its 17 views on
the same layout. Run 027 also keeps the clock nets' non-default spacing in the held routing (an own check had found
9 ECO wires at default spacing beside clock nets in run 026) and sharpens the 1.1 bench. The integration notes (Releases) describe how the ECO is built.

Release 1.2 is a functional ECO on the routed layout of release 1.1. Each receive-buffer word keeps three copies
of its end flag beside the code, and an uncorrectable word whose copies vote for an end ends the discard there
(specification, Revisions). Its patches in `eco/` apply after release 1.1's, and `make eco2-gds` runs release
1.1's ECO stages again on 1.1's final database (integration notes, Building release 1.2). The ECO adds 1,437 cone
cells, 9 scan flip-flops, 3 copies of full clock leaf buffers for them and 9 buffers at newly read SRAM outputs,
and sweeps 545 cells; its patched netlist was proved equal to the 1.2 RTL. Its layout (run 030, `53c11a1`) passes
every sign-off check but `goals`: the repair took cells added to 2,133 (at most 1,735) and nets rerouted to 4,636
(at most 3,877). Its record, written from a clean checkout, is committed in `runs/signoff.csv`. `make signoff` of
all three releases from a clean checkout of `9f1d7e0` (run 031, 3 hours) gave SIGNOFF PASS for 1.0 (30 checks)
and 1.1 (31 checks), each with 9 of 9 own checks, and SIGNOFF OPEN for 1.2 (30 checks pass, `goals` open) with 10
of 10 own checks; every record was met, and that checkout had rebuilt the released final DEFs of 1.0 and 1.1 with
their SHA-256 (`55d707ff...`, `8b6bd558...`). The goals were set before layout and stay as they were;
`signoff/pending` keeps the row with its cause, and the `--release` run, which cannot pass while a row is open,
was not run. Releases 1.1 and 1.2 rebuild byte-equal with the content-hashed ECO stages of run 031.

## Open

- The planned 30,000 cells of the first plan are not reached. The function needs about 50,500 logic cells at two
  channels, which is the corrected planned size.
- The protocol models (`make model`) run outside CI and were last run at RTL freeze, not in the closing run.
- Flat timing across a hierarchy does not apply, since the chip is one level with no hardened partition.
- The register match is not a full proof on any release (4, 2 and 4 compare points on random runs, see above).
- Release 1.2 is not signed off: `goals` stays open (cells added 2,133 of at most 1,735, nets rerouted 4,636 of at
  most 3,877, run 030). The cone's cells sit beside the registers that they feed, as the change asks, so released
  nets that they read grow long: 624 of the repair's 681 buffers and inverters sit on such nets, whose drivers the
  ECO holds at their size, and a released router path with +1.816 ns in release 1.1 reads -0.652 ns before repair.
  Three cones, three repair variants and a fourth try with cone cells in the swept cells' places (1,867 cells at
  best, the nets rerouted not lowered) did not reach the bounds (runs 030 and 031); the bounds, set before layout,
  are not changed. `make handoff RELEASE=1.2` built its 17 views on the run 030 layout, which is not signed off.
- In release 1.2 the end flag vote cannot be tested from the pins, since `INJECT` flips check bits only (Design
  review, E1).
- In releases 1.0 and 1.1, a one-word packet whose only receive-buffer word is uncorrectable takes the next packet
  on its VC with it (Design review, F2). The specification and the integration notes say so. Release 1.2 fixes it
  in its RTL and bench, and its layout is not yet signed off.
- Release 1.1 setup margin is +0.072 ns at the slow corner, on the scrub counter's path, whose nets the held
  routing routes again around the held wiring (+0.192 ns before held routing, run 023).
- The release 1.1 port 3 receive window lies up to 0.040 ns later than in release 1.0, because ECO wires run beside
  two `lane_clk` branch nets that carry no spacing rule. The integration notes give both tables.
- Release 1.1 bench: "clear wins over an increment" on `TMR_STATUS` cannot be aimed from the pins (run 027 gives
  the reason). The `PORT_STATS` counts that `counter_limits` expects for a cable drop rest on the design's observed
  behaviour, not on the specification. In releases 1.0 and 1.1 `reset_phase` with random start values stops at
  4 ns on the `transmit_fifo_room` assertion for seed 4, which samples before a reset that is low from time zero
  reaches the frame layer; release 1.2 holds that check and the transmitter's read check off until a reset has
  arrived, and `make check-reset-seeds` passes 16 seeds (run 029). The `refill_failure` coincidence of control
  mutant 107 was confirmed only in a probe build with hierarchical references.
- Mutants: in release 1.0, the two of 30 that survive (a queued count that is also cleared while the link is down,
  and one stuck copy of a lane reset synchronizer that the voted reload hides) cannot be reached at the pins. In
  releases 1.1 and 1.2, mutants 2, 29, 93 and 100 survive. `runs/015-mutant-tests.rst` gives the reasons, and
  `reset_round_trip` was aimed at 93 and showed that it leaves no delay at the pins.
- The clock spacing check compares wires and patches, not vias.
- Set-up lines and the layout-state procedure of `flow/eco.tcl`, release 1.0's timing ECO script, repeat in
  `flow/eco1_patch.tcl` and `flow/eco1_hold_db.tcl`. The release 1.0 files stay unchanged, so they are not shared.
- The ECO's repair stage keeps release 1.0's rule, which goes by the patched database's date; every other ECO
  stage goes by its inputs' content.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design as a user guide: clocks, resets, words, frames, credit, replay, routing, SEC-DED, TMR, SPI, scan, floorplan, revisions |
| `doc/interface.rst` | every port and register, and the outcome where requests meet |
| `doc/design_review.rst` | the review findings of the plan with their fixes, tests and outcomes |
| `doc/models.rst` | the protocol models and the reference model |
| `doc/integration.rst` | hand-off views of each release, how each ECO is built, and what the board and software must provide |
| `doc/ir_map.png`, `doc/em_map.png` | IR drop and EM maps at 1.25 times the workload power |
| `doc/eco1_cells.png`, `doc/eco2_cells.png` | the release 1.1 and 1.2 layouts with each ECO's cells highlighted (`make eco1-image`, `make eco2-image`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator 5,
Python 3, and the installed `signoff` command, which is the project's sign-off. The commands of synthesis,
layout, simulation and equivalence live in `tools/`, and `tools/README.rst` names the tool of each step.

| Command | Result |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, the release 1.1 and 1.2 benches on their patched copies, the 16 reset seeds, the frozen table's own tests, reference model tests, router burst bench, synthesis, placement, equivalence, early sign-off in both modes, floorplan check; `.ci/run` passed 12 of 12 steps in 11 min 20 s in a fresh clone of `e719f89` with an empty `HOME`, at low priority beside a sign-off run |
| `make synth` | synthesized netlist in `build/synth` |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | each layout stage in `build/flow/results`, restarting from the stage whose inputs changed |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every stage to GDS, then the whole sign-off and the project's own checks, for releases 1.0, 1.1 and 1.2 in turn |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | one release's sign-off and own checks |
| `make eco1-gds`, `make eco2-gds` | the layout of release 1.1 in `build/eco1`, or of release 1.2 in `build/eco2` (stages in the integration notes) |
| `make check-reset-seeds` | `reset_phase` of the release 1.2 bench from 16 random start states |
| `make handoff`, `make handoff RELEASE=1.1`, `make handoff RELEASE=1.2` | the hand-off views of a release in `build/handoff`, `build/handoff-1.1` or `build/handoff-1.2` |

Make `build/` a link to a folder outside the checkout if you like; every result is rebuilt from committed files.
