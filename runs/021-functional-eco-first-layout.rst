Run 021: first functional ECO layout of release 1.1
===================================================

Release 1.1 makes a write to a statistics counter subtract the written value. The RTL and bench changes are the
patches in ``eco/``. This run synthesized the patched copy, copied the changed registers' cones into the released
final layout, routed them, and ran the released timing ECO stage on the result. It stopped short of the final
stage, the GDS and a sign-off of the variant.

Bench
-----

``signoff run signoff/sibillini-eco1.toml --only design,bench`` on the patched copy passed 16 of 16 items in
48 s. With coverage and mutants it gave 99.04% of lines and 96.31% of branches, 28 of 30 mutants (93.3%) and 18 of
20 control mutants (90%). The control mutant 107 of release 1.0 is now caught. The new counter tests were also
run with only the bench patch on the released RTL, and both runs that hold them failed, for example::

    ERROR counter limits, 5 less 2: register 0x1d byte 0 is 0, expected 3
    ERROR counter meet, same cycle: a write of 5 to a count of 5 with one event 3 cycles after the restart left 0, expected 1
    ERROR counter poll: register 0x08 byte 0 counted 14 of 17 events

Synthesis
---------

A first form of the counter, which subtracted behind the address decode, put the write path 1.28 ns past the
clock in the synthesis estimate (from ``u_spi.address[3]`` to an ``ECC_COUNT`` field). The patch now forms the
written and the kept outcome side by side, and the decode only selects between them. The estimate then missed by
0.33 ns on a router path, as release 1.0 did, and no counter path was among the 200 worst. The patched netlist has
52,910 logic cells, 2,271 more than release 1.0.

Layout
------

``make eco1-patch`` took the cones of the 320 changed registers, 3,540 cells with 401 leaf nets at registers, from
the patched netlist, and swept 1,106 dead cells of the old cones. No released cell moved. Legalization took the new
cells 24.0 um on average and 130.6 um at most from the mean of their neighbours.

The first attempt laid the new wires over the released ones: the router's first pass left 451,265 markers and it
gave up. The incremental global route had started on an empty grid. Loading the released global routes first
(``estimate_parasitics -global_routing``) fixed it, and the route then ended with 0 markers, 0 antenna faults and
every net routed.

The released timing ECO stage (``flow/eco.tcl``) then ran on the patched layout.

==============================  =========================  =========================
Figure                          patched, before repair     after repair
==============================  =========================  =========================
func slow setup WNS, TNS (ns)   -3.793, -133.928           -1.181, -16.469
func fast setup WNS (ns)        3.274                      4.293
shift slow setup WNS (ns)       2.208                      2.201
hold WNS, slow and fast (ns)    0.215, 0.088               0.215, 0.088
cells added by repair                                      736 buffers
cells resized, moved                                       267, 341
router markers                                             0
==============================  =========================  =========================

Figures are extracted by the layout tool with its own rules, not by sign-off.

Open
----

The functional setup miss was not diagnosed in this run: its paths were not read. The repair moved 341 released
cells, which the frozen placement does not allow. The final stage, the GDS, the variant's sign-off and the
project's own checks on the ECO layout were not run, and the variant's goals on cells added and nets rerouted are
not set yet.
