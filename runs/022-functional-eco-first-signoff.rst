Run 022: first sign-off of the release 1.1 layout
=================================================

This run built the whole release 1.1 layout for the first time, from the patched copy to the filled GDS,
and ran the whole sign-off of ``signoff/sibillini-eco1.toml`` on it. It read the failing paths of run 021
and found their cause.

Cause of the setup miss of run 021
----------------------------------

Run 021 placed each cone cell at the mean of the cells that share its nets. The worst path after repair
ran from ``u_spi.write_data[0]`` through 30 gates of the scrub counter's carry chain to ``u_scrub_count``
(-1.29 ns, extracted by the layout session). The chain's gates sat up to 100 um beyond the counter's
registers, and on another counter the last two gates before the register stood 500 um away: they were drawn
towards far leaves, such as the event that a counter counts. The synthesis estimate of the same path had
been -0.26 ns.

``flow/eco1_patch.tcl`` now places each new cell at the mean of the changed registers that it feeds, so each
cone gathers beside its registers and only the leaf nets run far. Before repair, the setup miss fell from
-4.80 to -3.34 ns, and the TNS from -220.3 to -53.3 ns. Legalization moved the new cells 15.5 um on average
and 56.0 um at most.

The released timing ECO had moved 341 released cells in run 021. ``repair_design`` and ``repair_timing``
moved them even with ``-skip_cell_moves``; the cells that they resized were then legalized elsewhere. With
``ECO_FREE_CELLS`` set, ``flow/eco.tcl`` now holds every other cell (kept size, locked place) through repair
and legalization. Release 1.0 leaves the variable unset, and its rebuilt final DEF and netlist kept the same
SHA-256 hashes.

Layout
------

``make eco1-gds`` from the released final layout, in 6 min 13 s with 8 threads:

============================================== =============================================
step                                           result
============================================== =============================================
cone of the 320 changed registers              3,540 cells, 401 leaf nets
sweep of the old cones                         1,106 cells and nets
repair (``flow/eco.tcl``, released cells held) 348 buffers and inverters added, 94 cone cells resized
setup, func slow, layout session's extraction  -3.341 before repair, +0.720 after
hold, fast, layout session's extraction        +0.087
router markers, antenna faults, open nets      0, 0, 0
============================================== =============================================

Sign-off
--------

``signoff run signoff/sibillini-eco1.toml`` took 40 min 38 s. 27 checks passed, among them bench (16 of 16),
coverage (99.04% of lines, 96.31% of branches), mutants (93.3%, control 90.0%), gatesim, equiv, rtl, drc (0),
lvs, antenna, ir (0.214%), power (83.53 mW) and electrical. Setup slack 0.315 ns and hold slack 0.075 ns, the
worst of both modes and all corners. The rest:

- slack failed only on the pending row of run 021, which no longer failed.
- frozen: ports, pins, pin order, outline and the clock tree kept; placement listed the 1,106 swept cells as
  removed (``_045904_ (removed)`` and 1,105 more). No released cell moved.
- goals: cells_added 3,885 met its bound of 4,250. nets_rerouted, 5,976, missed its bound of 4,730. That bound
  counted the cone's 3,540 new nets and its 401 leaf nets with 20% for repair. The figure also counts the
  1,106 nets that the sweep removes and the released nets whose pins change.
- record: no row for ``sibillini-eco1`` yet.

The next run (023) takes these up.
