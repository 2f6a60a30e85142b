Run 024: both releases from a clean checkout, and the 1.1 hand-off
==================================================================

``make signoff`` ran in a fresh clone of commit ``8934778`` with an empty build folder and an empty ``HOME``. In one
call of 91 min 42 s it built release 1.0 from the RTL to the filled GDS, signed it off and ran the project's own
checks on it, then built the ECO of release 1.1 on that layout, signed it off and ran the own checks on the 1.1
layout. No stage failed.

========================== ============================================= =============================================
item                       release 1.0 (``sibillini``)                   release 1.1 (``sibillini-eco1``)
========================== ============================================= =============================================
verdict                    SIGNOFF PASS, 29 checks pass                  SIGNOFF OPEN, 29 checks pass, goals open
record                     22 of 22 within 2% of ``runs/signoff.csv``    22 of 22 within 2% of ``runs/signoff.csv``
setup, worst (func slow)   +1.070 ns                                     +0.192 ns
hold, worst (fast)         +0.075 ns                                     +0.075 ns
workload power             83.47 mW                                      83.53 mW
frozen                     not applicable                                7 of 7, the 850 swept cells allowed
own checks                 8 of 8                                        8 of 8
========================== ============================================= =============================================

The lock check reported itself not applicable in the clone; in the project's own checkout it passed (run 023). The 1.1 goals line::

    OPEN  goals        3 of 4 items passed, 0 s
            fail nets_rerouted: 5665 (at most 5642)
    SIGNOFF OPEN sibillini-eco1 (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults

Every figure of release 1.1 equals run 023's: the ECO rebuilds the same layout from committed files, and its
sweep matched the committed frozen table (``make eco1-frozen``).

Hand-off of release 1.1
-----------------------

``make handoff RELEASE=1.1`` in the project's checkout, on the layout of run 023, built all 17 views into
``build/handoff-1.1`` in 9 min 46 s. Its timing models gave worst setup and hold slacks of +0.192 and +0.243 ns
(slow), +3.336 and +0.147 ns (typical) and +5.060 and +0.075 ns (fast), as the sign-off did. Its lane windows lie
within 0.009 ns of release 1.0's; the largest change is the port 3 receive hold at the slow corner, 1.024 ns
against 1.015 ns.

Release run of 1.1
------------------

``signoff run signoff/sibillini-eco1.toml -j 8 --release`` in the same clone, after CI, took 36 min 54 s and failed
as expected, since a release admits no pending row::

    FAIL  goals        3 of 4 items passed, 0 s
            fail nets_rerouted: 5665 (at most 5642)
    SIGNOFF FAIL sibillini-eco1 (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

Every other check passed, the record among them. Release 1.1 is therefore not signed off.
