Run 025: held routing of release 1.1
====================================

This run is the fourth attempt on the goal ``nets_rerouted`` of release 1.1, after the three of run 023. It
added a held routing stage (``make eco1-hold``) between the timing repair and the final stage, rebuilt the 1.1
layout with it at commit ``805afc1``, and ran a partial sign-off of ``signoff/sibillini-eco1.toml`` (``--only
slack,goals,frozen``) on that layout. The whole sign-off of both releases is run 026.

Cause
-----

A comparison of the released final DEF with the 1.1 final DEF of run 023 (net by net: pins, then wiring) split
the 5,666 nets that differ into 3,598 new nets, 850 removed, 736 whose pins changed, and 482 released nets whose
pins are unchanged but whose wiring is not. Sign-off's count for that layout was 5,665. The 482 are neighbours
that the router re-wired beside the new wires; the bound (5,642) had not foreseen them. The earlier pending row
put them at "about 400", from a script that read wiring coordinates as pins.

Attempt 4: hold the released wiring
-----------------------------------

``signoff help closing`` (its ECO notes) says that the router moves neighbours whatever their wire type, and that
other wires are held by making them special in a scratch session read from DEF, routing the changed nets, and
splicing their wiring into the patched DEF. ``make eco1-hold`` does that:

1. ``flow/eco1_hold.py scratch`` writes the repaired layout (``eco.def``) with the released wiring on every net
   whose pins equal the released net's, and no wiring on the rest (new nets and nets whose pins changed).
2. ``flow/eco1_hold_route.tcl`` reads it, turns each held net's wiring into special wiring with the same
   shapes, and routes globally and in detail the others, with antenna repair as the released flow has it.
3. Where router markers remain, ``flow/eco1_hold.py free`` adds the held nets that they name to a list of nets
   to route; where they name none, it adds the held nets with a released wire or via on Metal1 or Metal2 within
   1 um of a marker. The next round starts again from step 1.
4. ``flow/eco1_hold.py splice`` joins the routed nets with the released wiring of the held ones, taking special
   nets from the repaired layout and cells from the routed one (the router may add diodes). It refuses a routed
   layout with markers, antenna faults or open nets, a held net with wiring, or a routed net whose pins differ
   other than by an added diode.
5. ``flow/eco1_hold_db.tcl`` reads the spliced DEF, checks markers, antennas and opens over the whole layout,
   times both modes at the slow and fast corners on extracted wires, and writes the database only if all pass.

Rounds of this run (``build/eco1/results/hold``), each about 3.5 minutes with 8 threads:

===== ============== ================================================================
round router markers then
===== ============== ================================================================
1     2,989          371 held nets named (most cross a new cell's pin on Metal1)
2     34             1 more named
3     33             none named; 40 held nets within 1 um of a marker
4     0              splice
===== ============== ================================================================

Of the 62,814 nets held to the end, 98 had been re-wired in run 023's layout and now keep their released wiring.
412 held nets were routed after all, of which the router gave 410 new wiring. The router added antenna diodes on
routed nets in round 4.

A first trial that started the routed nets from their wiring in the repaired layout, instead of from none, left
2,947 markers after one round and took 14.5 minutes; it was dropped. A trial with timing loaded for the global
route left one marker and was not pursued.

Layout session's report of the spliced layout (``build/eco1/results/held.rpt``)::

    router markers                 0
    antenna violations             0
    all nets routed                yes

    timing, ns                     scene       setup WNS setup TNS  hold WNS  hold TNS
    extracted                      func_slow       0.336     0.000     0.216     0.000
    extracted                      func_fast       4.999     0.000     0.088     0.000
    extracted                      shift_slow      2.232     0.000     0.216     0.000
    extracted                      shift_fast      5.567     0.000     0.088     0.000

The func slow setup of the layout session fell from 0.492 ns (run 023) to 0.336 ns: the scrub counter's path,
whose nets were all routed again, now runs around the held wiring.

Partial sign-off
----------------

``signoff run signoff/sibillini-eco1.toml --only slack,goals,frozen -j 8`` on the rebuilt layout, in 2 min 1 s::

    PASS  slack        36 of 36 items passed, 112 s
    PASS  frozen       7 of 7 items passed, 119 s
            note: placement: frozen.except allows 850 changes
    figures: period_ns=8.474 setup_slack_ns=0.036144 hold_slack_ns=0.075043

The goals check read cells_added 3,598, cells_removed 850, cells_moved 0, cells_resized 0 and nets_rerouted
5,594 (at most 5,642), and the goal on ``nets_rerouted`` passed. Its two other items (line rate and die area)
need the bench and layout checks that this partial run left out, so the check as a whole reported open.

Slacks by mode and corner, ns:

====== ====================== ====================== ======================
mode   slow (setup / hold)    typical                fast
====== ====================== ====================== ======================
func   +0.036 / +0.243        +3.279 / +0.147        +5.076 / +0.075
shift  +2.163 / +0.243        +4.457 / +0.147        +5.593 / +0.075
====== ====================== ====================== ======================

The worst setup path runs from ``u_spi.write_data[1]`` to ``u_scrub_count.count[6]``. The 1.1 setup margin
fell from +0.192 ns (run 023) to +0.036 ns: the held routing met the goal at the cost of 0.156 ns on that path.

Release 1.0 was rebuilt on the way (the timing ECO's shared script changed) and its final DEF kept the SHA-256
of the release record.
