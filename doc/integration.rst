Integration notes
=================

Sibillini-RTR is a three-port radiation-tolerant SpaceFibre routing switch, delivered as one flat die of 2,567 x
2,567 um in IHP SG13G2 with its pad ring of 83 pads, bond pads, seal ring and metal fill. You connect each of its
three SpaceFibre ports to an 8b/10b SerDes part over a system-synchronous 50 MHz bus of 8 data bits and a K flag in
each direction. You also connect an SPI host for configuration, a 118 MHz core clock, the 50 MHz lane clock that
the board shares with the SerDes parts, and the core and I/O supplies. This note gives what the board and the
system software must provide, and the hand-off views that describe the part.

Each chip port lies on the Metal5 shape of its pad's pin, and the bond pads are part of the cell geometry. The
``core_clk`` pad drives a drawn trunk of double width to an entry buffer, and a post-route ECO stage repaired hold
in both modes.

Unless a figure names another run, the figures of release 1.0 come from sign-off ``full5`` of the final layout
and the project's checks on it. ``runs/`` holds the record of every run.

Releases
--------

Release 1.1 changes only how the statistics counters take a write. A write to a counter field marked R/WS takes
the written value off the count instead of clearing the field (Sibillini-RTR interface, Registers). Writing all
ones still empties a field, so software written for 1.0 keeps working. Release 1.1 is an ECO on the routed layout of
1.0, so its pins, pad list and abstract outline are those of 1.0, and this note holds for both releases unless a
figure names one. Its lane bus windows are its own and lie within 0.040 ns of release 1.0's (Lane pin timing).

Release 1.2 keeps the end flag of every receive-buffer word, so that an uncorrectable word no longer takes the next
packet on its VC with it (Software). It is an ECO on the routed layout of release 1.1, with the pins, pad list and
outline of release 1.0. Its layout is built but not signed off: its sign-off passes every check of the design but
the ECO's own goals on cells added and nets rerouted (run 030). Do not take its views for tape-out.

Release 2.0 is a new layout, from synthesis to GDS, of the release 1.2 function with clock gating, on the outline,
pad ring and pins of release 1.0. It takes 26.8 mW of core power at the peak workload, against 52.1 mW in release
1.2 (run 033), with every other target kept, and it is signed off (run 033).

Release 2.1 mends three defects of release 2.0's frame layer (Sibillini-RTR specification, Revisions): a damaged
IDLE, INIT1 or INIT2 word with a good check is now counted in ``CTRL_ERRORS_K``, a duplicate frame that does not
fit its full region is acknowledged instead of drawing a NACK and a frame error, and a lane soft reset under
outbound traffic no longer stops an RTL simulation on the frame layer's transmit FIFO check. It is a new layout of
its own, from synthesis to GDS, on the outline, pad ring and pins of release 1.0, and it supersedes release 2.0.
Software written for release 2.0 works unchanged. Its lane bus windows are its own (Lane pin timing).

The build makes release 2.1. Releases 1.0 to 2.0, their ECO and layout rules and their hand-off views are built
at commit ``17dc421`` (``make signoff-all``, ``make handoff RELEASE=...``), whose integration notes describe how.

=======  ===============  ===============  ===============  ======================  ==========================
Release  Setup, slow      Hold, fast       Workload power   IR drop at 1.25 times,  From
                                                            VDD and VSS
=======  ===============  ===============  ===============  ======================  ==========================
1.0      +1.070 ns        +0.075 ns        83.47 mW         0.267%, 0.233%          sign-off ``full5`` and the
                                                                                    project checks
1.1      +0.072 ns        +0.075 ns        83.58 mW         0.268%, 0.233%          sign-off of run 027 and
                                                                                    the project checks on it
1.2      +0.099 ns        +0.075 ns        83.76 mW         0.269%, 0.234%          sign-off of run 030 (not
                                                                                    signed off: goals open)
                                                                                    and the project checks
2.0      +1.306 ns        +0.069 ns        58.49 mW         0.141%, 0.122%          sign-off of run 033 and
                                                                                    the project checks on it
2.1      +0.728 ns        +0.074 ns        58.79 mW         0.141%, 0.119%          sign-off of run 035 and
                                                                                    the project checks on it
=======  ===============  ===============  ===============  ======================  ==========================

Building the release
~~~~~~~~~~~~~~~~~~~~

Release 2.1's RTL and bench are release 1.0's files with the patches in ``eco/`` applied in order to a copy in
``build/release/source``: release 1.1's counter writes, release 1.2's end flag and reset check, release 2.0's clock
gating and release 2.1's frame layer mends, each with its bench patch. The releases stay a patch series, so that
each change reads as one diff and release 1.0's RTL and the locked bench stay untouched. ``make source``,
``synth``, ``floorplan``, ``place``, ``cts``, ``global-route``, ``route``, ``eco``, ``final`` and ``gds`` run the
stages into ``build/release``, and ``make signoff`` runs the sign-off and the project's own checks.

Hand-off views
--------------

``make handoff`` builds every view from the final database into ``build/handoff``, with a sign-off run of its own
in ``build/signoff/handoff`` for the parasitics, power and IR drop. No view is committed. The build stops at the
first step that fails. At its end it checks that each view exists and is not empty and that the pad list has 83
rows, writes ``manifest.txt`` with the commit, the date of the final database and a checksum of each view, and
prints the lane bus windows.

The hand-off build of release 2.1 (run 035) rebuilt no layout stage and built all 17 views in about 16 min, beside
another sign-off run, most of it in its own sign-off run of parasitics, power and IR. It listed 83 pads, and its
three timing models gave worst setup and hold slacks of +0.728 and +0.240 ns (slow), +3.699 and +0.143 ns (typical)
and +5.284 and +0.074 ns (fast), as the sign-off did.

==============================  ==================================================  ===========================
File                            Contents                                            Made by
==============================  ==================================================  ===========================
``sibillini_chip.gds``          filled and sealed GDS, top cell ``sibillini_chip``  layout flow (the GDS that
                                                                                    sign-off reads)
``sibillini_chip.v``            final netlist with scan chains, clock trees, ECO    layout flow (the netlist
                                buffers, fill and antenna cells                     that sign-off compares
                                                                                    with the RTL)
``sibillini_chip_lvs.v``        netlist with every physical cell (bond pads, pad    hand-off build
                                corners, I/O fillers, fill, antenna cells) and
                                the supply pins, for LVS
``sibillini_chip.lef``          abstract of the die with the 83 bond pads as pins   hand-off build
``sibillini_chip_CORNER.lib``   timing model in functional mode at each corner,     hand-off build
                                from that corner's parasitics
``sibillini_chip_CORNER.spef``  parasitics of the final layout at each corner       sign-off run of the
                                                                                    hand-off build
``func.sdc``, ``shift.sdc``     constraints of each mode as sign-off reads them     committed constraints
``pad_list.csv``                side, order, cell, signal and bond pad centre of    hand-off build, from the
                                every pad                                           final DEF
``ir_map.png``, ``em_map.png``  IR drop and EM maps at 1.25 times the peak          IR and EM check on the
                                workload power                                      hand-off build's sign-off
                                                                                    run
``power_grid.txt``              power, window, rail currents, worst drop and        hand-off build, from its
                                current per rail                                    sign-off run
``lane_windows.txt``            clock-to-out of each transmit group and setup and   hand-off build, from its
                                hold requirement of each receive group, at each     sign-off run's parasitics
                                corner
==============================  ==================================================  ===========================

The hand-off build starts a sign-off run of its own with the parasitics, power and ir checks on the final
database, which extracts the layout as ``full5`` does. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the pads at 3.0, 3.3 and 3.6 V and the SRAMs at -55 C in the fast corner. Note the
following when you read the views:

- Each timing model is written in an OpenROAD session of its own, with only that corner's Liberty (standard cells,
  pads and SRAMs) and parasitics, built clock trees and the functional SDC without its ``set_driving_cell`` line.
  Unlike every other figure of this note, the models count from the chip's own pins with no board driver. Add your
  own driver's delay to the clock and to each input (the modelled ``sg13g2_buf_4`` takes about 0.3 ns into the
  bond pad and pad at the slow corner).
- The parasitics are sign-off's own. Sign-off extracts the layout once with the kit's OpenRCX rules and scales
  the capacitance by 1.12 at the slow corner and by 0.88 at the fast one (``*C_UNIT``). In ``full5`` this gave
  514.9, 459.7 and 404.5 pF of wire at the slow, typical and fast corners.
- The 63 chip port nets have no ``*D_NET`` in the parasitics. Each port lies on the Metal5 shape of its pad's pin
  and joins the pad and the bond pad with no wire. Another 74 nets have a single pin and no wire (unused SRAM data
  outputs), and they have none either (``full5``).
- The abstract replaces the database's ports on the pad pins with the bond pads, so each of the 83 pads has its
  bond pad as the pin, on TopMetal2. It covers the whole die from Metal1 to TopMetal2 with obstructions, over the
  pins too.
- The LVS netlist is written from the final database and has not been run through LVS itself. Sign-off's LVS,
  which compares the GDS with the database, passed in ``full5`` on the final layout (347,384 instances, 64,879 nets
  and 67 ports), as it did in run 013.
- The netlist passed sign-off's equivalence and register match (rtl) checks in all three releases, but the
  register match notes that it is not a full proof. In release 1.0, 4 of its 35,563 compare points rest on random
  runs of 20,000 cycles: bit 0 of ``frame_crc`` in the frame receivers of ports 2 and 3, bit 7 of
  ``region_credit`` of router output 1, and one more. In release 1.1, 2 points do, and in release 1.2, 4 of 35,590
  in run 030 (3 in run 029). Run 014 lists only the ``frame_crc[0]`` pair.

Clocks
------

``core_clk`` runs at 118 MHz (8.474 ns) in operation and at 20 MHz in scan shift. ``lane_clk`` is the 50 MHz clock
that the board shares between the chip and the three SerDes parts. The two clocks are asynchronous to each other,
and each one drives a single pad input of at most 0.24 pF (the pad's Liberty at the slow corner). Inside the chip
the ``core_clk`` pad drives one entry buffer over a drawn trunk of twice the minimum width (run 013).

The lane buses are system-synchronous. As in the specification (Lane pin budgets), every clock figure of this
note counts from the clock edge as the board drives it (for ``lane_clk`` the same edge that clocks the SerDes),
through a modelled board driver (``sg13g2_buf_4``, about 0.3 ns into the bond pad and pad at the slow corner),
the pad and the tree. Each data input is driven through the same model. The SerDes times its side against the
same edge at its pin. Any skew of ``lane_clk`` between the chip and a SerDes, a board driver slower than the
model, and the data trace delay therefore come out of the slack in the next section. Route ``lane_clk`` to the
chip and to each SerDes so that the edges arrive together within that slack.

The clock report of the project checks on ``full5`` gives these arrivals at the register clock pins, counted in
that way. The port registers are the lane capture and transmit registers of one side (26 on the west and south,
24 on the east).

======  ==========================  ==================================  ==================================
Corner  ``lane_clk`` insertion,     ``lane_clk`` skew at the port       ``core_clk`` at the port registers,
        functional mode             registers, worst side               scan shift
======  ==========================  ==================================  ==================================
slow    2.58 to 2.87 ns             0.25 ns (east)                      2.63 to 3.12 ns
typ     1.64 to 1.81 ns             0.14 ns (south)                     1.68 to 1.95 ns
fast    1.11 to 1.23 ns             0.09 ns (south)                     1.15 to 1.29 ns
======  ==========================  ==================================  ==================================

The specification holds the ``lane_clk`` insertion to 3.0 ns at the slow corner.

Lane pin timing
---------------

Each SerDes drives its symbols between 2 ns and 11 ns after a rising edge of ``lane_clk``, so that a receive bit is
valid at the chip from 11 ns to 22 ns after the edge. The chip's transmit symbols must be valid 12 ns after the
edge (20 ns less the SerDes' 8 ns output delay) into a 10 pF load. The table gives the worst slack of each bus in
sign-off ``full5``, with the SDC's 3% setup uncertainty, 50 ps hold uncertainty and 5% on-chip variation.

===============  ==========  ===================  ===========  ==========  ==========
Bus              Direction   Budget               Setup, slow  Hold, slow  Hold, fast
===============  ==========  ===================  ===========  ==========  ==========
``p1_rx_data``   in          11 ns max, 2 ns min  +7.66 ns     +1.00 ns    +1.51 ns
``p2_rx_data``   in          11 ns max, 2 ns min  +7.56 ns     +1.01 ns    +1.50 ns
``p3_rx_data``   in          11 ns max, 2 ns min  +7.66 ns     +0.99 ns    +1.53 ns
``p1_tx_data``   out         12 ns into 10 pF     +3.12 ns     +6.67 ns    +2.61 ns
``p2_tx_data``   out         12 ns into 10 pF     +3.18 ns     +6.61 ns    +2.58 ns
``p3_tx_data``   out         12 ns into 10 pF     +3.15 ns     +6.64 ns    +2.60 ns
===============  ==========  ===================  ===========  ==========  ==========

Each bus includes its K flag (``pK_rx_k``, ``pK_tx_k``).

The smallest margin is the receive hold at the slow corner, 0.99 ns on port 3. The chip's ``lane_clk`` edge may lag
the SerDes' edge by at most that much plus the receive data trace delay, and lead it by up to 7.56 ns less the
trace delay. On the transmit side the SerDes' clock may lead the chip's by up to 3.12 ns less the trace delay, and
lag it by up to 2.58 ns plus the trace delay.

The timer gives the window of each pin group against the board's edge, with the uncertainty and on-chip variation
counted in. ``make handoff`` prints this table at its end and keeps it in ``lane_windows.txt``. Each corner is timed
in a session of its own with its own parasitics and the whole functional SDC, board driver and 10 pF load included.
The table below is the output of ``make handoff`` in the hand-off build of release 1.0 (run 020).

.. code-block:: text

   group  corner           pins  clock_to_out_min  clock_to_out_max  setup_before_edge  hold_after_edge
   p1_tx  slow_1p08V_125C  9     6.722             8.282             -                  -
   p1_rx  slow_1p08V_125C  9     -                 -                 1.343              0.996
   p2_tx  slow_1p08V_125C  9     6.662             8.216             -                  -
   p2_rx  slow_1p08V_125C  9     -                 -                 1.435              0.992
   p3_tx  slow_1p08V_125C  9     6.688             8.247             -                  -
   p3_rx  slow_1p08V_125C  9     -                 -                 1.338              1.015
   p1_tx  typ_1p20V_25C    9     3.971             5.109             -                  -
   p1_rx  typ_1p20V_25C    9     -                 -                 1.014              0.672
   p2_tx  typ_1p20V_25C    9     3.934             5.081             -                  -
   p2_rx  typ_1p20V_25C    9     -                 -                 1.084              0.680
   p3_tx  typ_1p20V_25C    9     3.956             5.099             -                  -
   p3_rx  typ_1p20V_25C    9     -                 -                 0.993              0.658
   p1_tx  fast_1p32V_m40C  9     2.657             3.504             -                  -
   p1_rx  fast_1p32V_m40C  9     -                 -                 0.826              0.490
   p2_tx  fast_1p32V_m40C  9     2.634             3.494             -                  -
   p2_rx  fast_1p32V_m40C  9     -                 -                 0.866              0.498
   p3_tx  fast_1p32V_m40C  9     2.654             3.511             -                  -
   p3_rx  fast_1p32V_m40C  9     -                 -                 0.803              0.470

Group ``pK_tx`` is ``pK_tx_data[7:0]`` with ``pK_tx_k``, and group ``pK_rx`` is ``pK_rx_data[7:0]`` with
``pK_rx_k``. Every figure is in ns from the rising ``lane_clk`` edge at the board, and each is the worst pin of its
group. A transmit pin changes between the minimum and the maximum clock-to-out into 10 pF. A receive pin must be
stable from the setup time before the capturing edge to the hold time after it. For example, at the slow corner
the receive pins of port 2 must be stable from 1.435 ns before the edge to 0.992 ns after it.

The lane windows of release 1.1, from the output of ``make handoff RELEASE=1.1`` on the layout of run 027, follow.
The transmit windows and the receive windows of ports 1 and 2 lie within 0.005 ns of release 1.0's. The receive
window of port 3 lies up to 0.040 ns later (hold at the slow corner 1.055 ns against 1.015 ns). The 158 nets of the
``lane_clk`` tree keep their release 1.0 cells and wires, and the held routing keeps the double spacing of the
nets drawn with a rule, but two branch nets above the port 3 registers have no rule, and new wires of the ECO run
beside them: in the sign-off parasitics of the two hand-off builds (runs 020 and 027, slow corner) they gained 0.026
and 0.013 pF of coupling. A board for both releases uses the wider of the two windows::

   group  corner           pins  clock_to_out_min  clock_to_out_max  setup_before_edge  hold_after_edge
   p1_tx  slow_1p08V_125C  9     6.725             8.286             -                  -
   p1_rx  slow_1p08V_125C  9     -                 -                 1.339              1.001
   p2_tx  slow_1p08V_125C  9     6.665             8.220             -                  -
   p2_rx  slow_1p08V_125C  9     -                 -                 1.432              0.996
   p3_tx  slow_1p08V_125C  9     6.690             8.250             -                  -
   p3_rx  slow_1p08V_125C  9     -                 -                 1.302              1.055
   p1_tx  typ_1p20V_25C    9     3.973             5.111             -                  -
   p1_rx  typ_1p20V_25C    9     -                 -                 1.011              0.675
   p2_tx  typ_1p20V_25C    9     3.936             5.083             -                  -
   p2_rx  typ_1p20V_25C    9     -                 -                 1.083              0.682
   p3_tx  typ_1p20V_25C    9     3.957             5.101             -                  -
   p3_rx  typ_1p20V_25C    9     -                 -                 0.972              0.681
   p1_tx  fast_1p32V_m40C  9     2.658             3.505             -                  -
   p1_rx  fast_1p32V_m40C  9     -                 -                 0.824              0.492
   p2_tx  fast_1p32V_m40C  9     2.635             3.495             -                  -
   p2_rx  fast_1p32V_m40C  9     -                 -                 0.865              0.499
   p3_tx  fast_1p32V_m40C  9     2.655             3.512             -                  -
   p3_rx  fast_1p32V_m40C  9     -                 -                 0.791              0.477

The lane windows of release 2.0, from the output of ``make handoff RELEASE=2.0`` on the layout of run 033, follow.
Release 2.0 is a new layout, so its ``lane_clk`` tree is its own: its insertion at the slow corner is 2.18 to 2.48
ns, against 2.58 to 2.87 ns in release 1.0. Beside release 1.0's windows, its transmit clock-to-out comes 0.26 to
0.40 ns earlier at the slow corner, its receive pins need their data 0.26 to 0.39 ns less before the edge, and up
to 0.045 ns longer after it at the slow corner and up to 0.131 ns longer at the fast corner (port 3, 0.601 ns
against 0.470 ns). A board for releases 1.0 and 2.0 uses the wider of the two windows::

   group  corner           pins  clock_to_out_min  clock_to_out_max  setup_before_edge  hold_after_edge
   p1_tx  slow_1p08V_125C  9     6.392             8.005             -                  -
   p1_rx  slow_1p08V_125C  9     -                 -                 1.088              1.041
   p2_tx  slow_1p08V_125C  9     6.375             7.838             -                  -
   p2_rx  slow_1p08V_125C  9     -                 -                 1.076              1.032
   p3_tx  slow_1p08V_125C  9     6.284             7.843             -                  -
   p3_rx  slow_1p08V_125C  9     -                 -                 0.945              1.026
   p1_tx  typ_1p20V_25C    9     3.791             4.965             -                  -
   p1_rx  typ_1p20V_25C    9     -                 -                 0.850              0.719
   p2_tx  typ_1p20V_25C    9     3.780             4.863             -                  -
   p2_rx  typ_1p20V_25C    9     -                 -                 0.797              0.731
   p3_tx  typ_1p20V_25C    9     3.720             4.856             -                  -
   p3_rx  typ_1p20V_25C    9     -                 -                 0.759              0.742
   p1_tx  fast_1p32V_m40C  9     2.561             3.435             -                  -
   p1_rx  fast_1p32V_m40C  9     -                 -                 0.704              0.530
   p2_tx  fast_1p32V_m40C  9     2.549             3.371             -                  -
   p2_rx  fast_1p32V_m40C  9     -                 -                 0.674              0.557
   p3_tx  fast_1p32V_m40C  9     2.502             3.350             -                  -
   p3_rx  fast_1p32V_m40C  9     -                 -                 0.640              0.601

The lane windows of release 2.1, from the output of ``make handoff`` on the layout of run 035, follow. Its
``lane_clk`` tree is its own again, with an insertion of 2.15 to 2.44 ns at the slow corner. Beside release 2.0's
windows, its transmit clock-to-out moves by up to 0.18 ns (the earliest change of ``p1_tx`` at the slow corner), and
its receive pins need their data up to 0.074 ns more before the edge (``p3_rx`` at the slow corner) and up to 0.049
ns longer after it (``p2_rx`` at the fast corner, 0.606 ns against 0.557 ns). A board for releases 2.0 and 2.1 uses
the wider of the two windows::

   group  corner           pins  clock_to_out_min  clock_to_out_max  setup_before_edge  hold_after_edge
   p1_tx  slow_1p08V_125C  9     6.573             8.017             -                  -
   p1_rx  slow_1p08V_125C  9     -                 -                 1.089              1.036
   p2_tx  slow_1p08V_125C  9     6.486             7.676             -                  -
   p2_rx  slow_1p08V_125C  9     -                 -                 1.136              1.029
   p3_tx  slow_1p08V_125C  9     6.288             7.712             -                  -
   p3_rx  slow_1p08V_125C  9     -                 -                 1.019              1.040
   p1_tx  typ_1p20V_25C    9     3.905             4.959             -                  -
   p1_rx  typ_1p20V_25C    9     -                 -                 0.844              0.716
   p2_tx  typ_1p20V_25C    9     3.838             4.764             -                  -
   p2_rx  typ_1p20V_25C    9     -                 -                 0.824              0.761
   p3_tx  typ_1p20V_25C    9     3.731             4.793             -                  -
   p3_rx  typ_1p20V_25C    9     -                 -                 0.812              0.755
   p1_tx  fast_1p32V_m40C  9     2.624             3.414             -                  -
   p1_rx  fast_1p32V_m40C  9     -                 -                 0.701              0.547
   p2_tx  fast_1p32V_m40C  9     2.576             3.304             -                  -
   p2_rx  fast_1p32V_m40C  9     -                 -                 0.637              0.606
   p3_tx  fast_1p32V_m40C  9     2.520             3.329             -                  -
   p3_rx  fast_1p32V_m40C  9     -                 -                 0.680              0.592

Some receive pins have their worst path into the scan data input of the first register of their scan chain. The
timer times that input in functional mode too, although the register then takes its data input, so the receive
window is slightly wider than the capture registers alone need.

Output load
-----------

Every output is a 16 mA pad, timed into 10 pF. The pads' Liberty gives a limit of 2.1 pF, but its tables reach
15 pF, so the timing above holds at 10 pF. Above 10 pF the pad's delay grows by about 0.17 ns for each pF at the
slow corner (the pad's Liberty), and the transmit setup slack shrinks by as much.

Resets
------

``rst_n`` is asserted asynchronously and released through synchronizers in each clock domain, so you may release
it at any time. Hold it low for at least 1 us (50 ``lane_clk`` cycles) with both clocks running. Each SpaceFibre
port also has a lane soft reset and a core soft reset in ``SOFT_RESET`` (address 0x01). Writing a 1 starts a pulse
of 256 core cycles (2.17 us), which clears itself, and reading the register shows the pulses in progress.

=======================  =========================================================  ==========================
Reset                    Clears                                                     Minimum length
=======================  =========================================================  ==========================
``rst_n``                every register of both domains, SRAM pointers, link        1 us, with both clocks
                         states                                                     running
lane soft reset, port K  the lane interface and both crossing FIFOs of port K       256 core cycles, made by
                                                                                    the chip
core soft reset, port K  frame layer, receive and retry buffers, both crossing      256 core cycles, made by
                         FIFOs and the router state of port K                       the chip
=======================  =========================================================  ==========================

Either soft reset of a port takes its link down, and the far end sees the link lost. An SPI transaction is
accepted only after ``spi_cs_n`` has been high for two core cycles after the core reset ends. The bench runs
``test=chip_reset``, ``test=soft_reset`` and ``test=reset_phase`` in sign-off ``full5`` apply each reset at its
minimum length, alone and in mid-traffic. The four-state reset simulation of the project checks found no control
output unknown in the 200 ``lane_clk`` cycles after reset on the final netlist.

SPI
---

The SPI slave works in mode 0, in which ``spi_sclk`` idles low, the chip samples ``spi_mosi`` on the rising edge and
changes ``spi_miso`` on the falling edge. ``spi_sclk`` may run up to 10 MHz, since all three inputs are sampled by
``core_clk`` through synchronizers. Keep ``spi_cs_n`` high for at least 200 ns between transactions. A transaction
is 40 bits, most significant first (a write flag, a 7-bit register address and 32 data bits), and ``spi_miso`` is
low while ``spi_cs_n`` is high. The bench's SPI host runs at 10 MHz in every run of sign-off ``full5``.

Supplies
--------

The core supply is 1.2 V (1.08 V at the slow corner) and the I/O supply 3.3 V (3.0 V at the slow corner). Each
side has one pad of each rail, and the north side two more ``VDD`` and two more ``VSS`` pads. The currents are
those of the peak workload (all ports at line rate both ways, one port replaying its retry buffer) at the slow
corner, 83.47 mW in all, of which 51.82 mW is the core and 31.65 mW the pads, counted from 105,752 to 205,752 ns
of the workload run (sign-off ``full5``).

=========  ====  ==================  ==========================  ======================================
Rail       Pads  Voltage             Current at the workload     Drop and EM at 1.25 times the workload
=========  ====  ==================  ==========================  ======================================
``VDD``    6     1.2 V, 1.08 V slow  48.0 mA, 8.0 mA a pad       0.267% drop, 12.66% of the EM limit
``VSS``    6     ground              48.0 mA, 8.0 mA a pad       0.233% drop, 10.72% of the EM limit
``IOVDD``  4     3.3 V, 3.0 V slow   at most 10.6 mA             not analysed
``IOVSS``  4     ground              at most 10.6 mA             not analysed
=========  ====  ==================  ==========================  ======================================

The core current is the core power over 1.08 V, shared by six pads a rail (8.0 mA a pad on average). Sign-off does
not split the pads' power between their core and I/O supplies, so the I/O figure assumes that all of it comes from
the 3.0 V supply. The drops and EM shares come from the IR and EM check of the project checks on ``full5``, against
limits of 2% and 35% of the LEF's DC limit, and the worst EM segment of each rail is a Metal1 cell rail. The check's
summary gives the worst segment of every layer, and the hand-off build copies it into ``power_grid.txt``. The
``core_clk`` trunk carries 0.17% of its DC limit at the same power (run 013 and the project checks on ``full5``).

Pads
----

The pads are numbered clockwise from the northwest corner, west to east along the north side, north to south along
the east side, east to west along the south side and south to north along the west side. Port 1 is on the west
side, port 2 on the south and port 3 on the east, and the clocks, SPI, reset and test pads are on the north side.
The table gives the bond pad centres of the final layout, as the pad list script reads them from the final DEF of
``full5``. After a rebuild of the layout, ``pad_list.csv`` is the reference.

===  =====  =================  ===================  ======  ======
No.  Side   Signal             Pad cell             Bond x  Bond y
===  =====  =================  ===================  ======  ======
1    north  ``VDD``            sg13g2_IOPadVdd      377.0   2462.0
2    north  ``rst_n``          sg13g2_IOPadIn       490.0   2462.0
3    north  ``spi_sclk``       sg13g2_IOPadIn       603.0   2462.0
4    north  ``spi_cs_n``       sg13g2_IOPadIn       717.0   2462.0
5    north  ``VSS``            sg13g2_IOPadVss      830.0   2462.0
6    north  ``spi_mosi``       sg13g2_IOPadIn       943.0   2462.0
7    north  ``spi_miso``       sg13g2_IOPadOut16mA  1057.0  2462.0
8    north  ``core_clk``       sg13g2_IOPadIn       1170.0  2462.0
9    north  ``VDD``            sg13g2_IOPadVdd      1284.0  2462.0
10   north  ``lane_clk``       sg13g2_IOPadIn       1397.0  2462.0
11   north  ``test_mode``      sg13g2_IOPadIn       1510.0  2462.0
12   north  ``scan_enable``    sg13g2_IOPadIn       1624.0  2462.0
13   north  ``VSS``            sg13g2_IOPadVss      1737.0  2462.0
14   north  ``IOVDD``          sg13g2_IOPadIOVdd    1850.0  2462.0
15   north  ``VDD``            sg13g2_IOPadVdd      1964.0  2462.0
16   north  ``IOVSS``          sg13g2_IOPadIOVss    2077.0  2462.0
17   north  ``VSS``            sg13g2_IOPadVss      2190.0  2462.0
18   east   ``p3_rx_k``        sg13g2_IOPadIn       2462.0  2203.0
19   east   ``p3_rx_data[7]``  sg13g2_IOPadIn       2462.0  2116.0
20   east   ``p3_rx_data[6]``  sg13g2_IOPadIn       2462.0  2028.0
21   east   ``p3_rx_data[5]``  sg13g2_IOPadIn       2462.0  1940.0
22   east   ``p3_rx_data[4]``  sg13g2_IOPadIn       2462.0  1853.0
23   east   ``p3_rx_data[3]``  sg13g2_IOPadIn       2462.0  1765.0
24   east   ``p3_rx_data[2]``  sg13g2_IOPadIn       2462.0  1678.0
25   east   ``IOVDD``          sg13g2_IOPadIOVdd    2462.0  1590.0
26   east   ``p3_rx_data[1]``  sg13g2_IOPadIn       2462.0  1502.0
27   east   ``p3_rx_data[0]``  sg13g2_IOPadIn       2462.0  1415.0
28   east   ``VSS``            sg13g2_IOPadVss      2462.0  1327.0
29   east   ``p3_tx_k``        sg13g2_IOPadOut16mA  2462.0  1240.0
30   east   ``p3_tx_data[7]``  sg13g2_IOPadOut16mA  2462.0  1152.0
31   east   ``VDD``            sg13g2_IOPadVdd      2462.0  1065.0
32   east   ``p3_tx_data[6]``  sg13g2_IOPadOut16mA  2462.0  977.0
33   east   ``p3_tx_data[5]``  sg13g2_IOPadOut16mA  2462.0  889.0
34   east   ``IOVSS``          sg13g2_IOPadIOVss    2462.0  802.0
35   east   ``p3_tx_data[4]``  sg13g2_IOPadOut16mA  2462.0  714.0
36   east   ``p3_tx_data[3]``  sg13g2_IOPadOut16mA  2462.0  627.0
37   east   ``p3_tx_data[2]``  sg13g2_IOPadOut16mA  2462.0  539.0
38   east   ``p3_tx_data[1]``  sg13g2_IOPadOut16mA  2462.0  451.0
39   east   ``p3_tx_data[0]``  sg13g2_IOPadOut16mA  2462.0  364.0
40   south  ``p2_rx_k``        sg13g2_IOPadIn       2203.0  105.0
41   south  ``p2_rx_data[7]``  sg13g2_IOPadIn       2116.0  105.0
42   south  ``p2_rx_data[6]``  sg13g2_IOPadIn       2028.0  105.0
43   south  ``p2_rx_data[5]``  sg13g2_IOPadIn       1940.0  105.0
44   south  ``p2_rx_data[4]``  sg13g2_IOPadIn       1853.0  105.0
45   south  ``p2_rx_data[3]``  sg13g2_IOPadIn       1765.0  105.0
46   south  ``p2_rx_data[2]``  sg13g2_IOPadIn       1678.0  105.0
47   south  ``IOVDD``          sg13g2_IOPadIOVdd    1590.0  105.0
48   south  ``p2_rx_data[1]``  sg13g2_IOPadIn       1502.0  105.0
49   south  ``p2_rx_data[0]``  sg13g2_IOPadIn       1415.0  105.0
50   south  ``VSS``            sg13g2_IOPadVss      1327.0  105.0
51   south  ``p2_tx_k``        sg13g2_IOPadOut16mA  1240.0  105.0
52   south  ``p2_tx_data[7]``  sg13g2_IOPadOut16mA  1152.0  105.0
53   south  ``VDD``            sg13g2_IOPadVdd      1065.0  105.0
54   south  ``p2_tx_data[6]``  sg13g2_IOPadOut16mA  977.0   105.0
55   south  ``p2_tx_data[5]``  sg13g2_IOPadOut16mA  889.0   105.0
56   south  ``IOVSS``          sg13g2_IOPadIOVss    802.0   105.0
57   south  ``p2_tx_data[4]``  sg13g2_IOPadOut16mA  714.0   105.0
58   south  ``p2_tx_data[3]``  sg13g2_IOPadOut16mA  627.0   105.0
59   south  ``p2_tx_data[2]``  sg13g2_IOPadOut16mA  539.0   105.0
60   south  ``p2_tx_data[1]``  sg13g2_IOPadOut16mA  451.0   105.0
61   south  ``p2_tx_data[0]``  sg13g2_IOPadOut16mA  364.0   105.0
62   west   ``p1_tx_data[0]``  sg13g2_IOPadOut16mA  105.0   364.0
63   west   ``p1_tx_data[1]``  sg13g2_IOPadOut16mA  105.0   451.0
64   west   ``p1_tx_data[2]``  sg13g2_IOPadOut16mA  105.0   539.0
65   west   ``p1_tx_data[3]``  sg13g2_IOPadOut16mA  105.0   627.0
66   west   ``p1_tx_data[4]``  sg13g2_IOPadOut16mA  105.0   714.0
67   west   ``IOVSS``          sg13g2_IOPadIOVss    105.0   802.0
68   west   ``p1_tx_data[5]``  sg13g2_IOPadOut16mA  105.0   889.0
69   west   ``p1_tx_data[6]``  sg13g2_IOPadOut16mA  105.0   977.0
70   west   ``VDD``            sg13g2_IOPadVdd      105.0   1065.0
71   west   ``p1_tx_data[7]``  sg13g2_IOPadOut16mA  105.0   1152.0
72   west   ``p1_tx_k``        sg13g2_IOPadOut16mA  105.0   1240.0
73   west   ``VSS``            sg13g2_IOPadVss      105.0   1327.0
74   west   ``p1_rx_data[0]``  sg13g2_IOPadIn       105.0   1415.0
75   west   ``p1_rx_data[1]``  sg13g2_IOPadIn       105.0   1502.0
76   west   ``IOVDD``          sg13g2_IOPadIOVdd    105.0   1590.0
77   west   ``p1_rx_data[2]``  sg13g2_IOPadIn       105.0   1678.0
78   west   ``p1_rx_data[3]``  sg13g2_IOPadIn       105.0   1765.0
79   west   ``p1_rx_data[4]``  sg13g2_IOPadIn       105.0   1853.0
80   west   ``p1_rx_data[5]``  sg13g2_IOPadIn       105.0   1940.0
81   west   ``p1_rx_data[6]``  sg13g2_IOPadIn       105.0   2028.0
82   west   ``p1_rx_data[7]``  sg13g2_IOPadIn       105.0   2116.0
83   west   ``p1_rx_k``        sg13g2_IOPadIn       105.0   2203.0
===  =====  =================  ===================  ======  ======

Test mode and scan
------------------

Tie ``test_mode`` and ``scan_enable`` low in operation. The functional constraints and the equivalence check
assume both low.

Every register is a scan flop in one of 24 chains. Chain b of port K enters on ``pK_rx_data[b]`` and leaves on
``pK_tx_data[b]`` while ``test_mode`` is high. To shift the chains:

1. Hold ``rst_n`` high for the whole test. In test mode the reset synchronizers are bypassed, so ``rst_n`` would
   clear every register at once.
2. Set ``test_mode`` high. ``core_clk`` then clocks every register, the lane registers too, and ``lane_clk`` is not
   used.
3. Set ``scan_enable`` high and shift with ``core_clk`` at 20 MHz (50 ns). Change each scan input between 2 ns and
   20 ns after the rising edge, and sample each scan output from 30 ns after the edge up to the next one. 473
   cycles fill the longest chain.
4. To capture, set ``scan_enable`` low for one ``core_clk`` cycle, with ``test_mode`` still high, then shift the
   result out while the next pattern shifts in.

Sign-off ``full5`` times the shift mode with +2.20 ns of setup slack at the slow corner and +0.075 ns of hold slack
at the fast one, after the ECO stage repaired hold in this mode too. The capture cycle is not timed by sign-off,
because only the functional and shift modes are constrained. The scan shift simulation of the project checks
shifted random bits through every chain of the final netlist for 1,294 cycles at 50 ns and found each chain intact
at its traced length. Each chain also holds one lockup latch where it passes from the ``lane_clk`` tree to the
``core_clk`` tree, which adds no shift cycle.

======  =====  =====  =====  =====  =====  =====  =====  =====
Port    b = 0  1      2      3      4      5      6      7
======  =====  =====  =====  =====  =====  =====  =====  =====
1       471    471    472    471    472    471    472    471
2       471    471    471    471    472    471    471    473
3       473    471    471    471    471    471    471    472
======  =====  =====  =====  =====  =====  =====  =====  =====

The chain lengths are scan flops per chain from the scan shift simulation on the final netlist, 11,313 in all.

Software
--------

After reset, you must write every routing table entry that will be used, because the SRAM content is undefined at
power-up. The links start on their own once both ends are out of reset. Read ``LINK_STATUS`` to see them active,
and read ``TMR_STATUS``, ``ECC_COUNT_i`` and ``PORT_STATS_K`` from time to time to watch upsets and link errors.
The triplication check of the project checks found all 98 triplicated bits (link states, reset synchronizers and
configuration registers) in three copies in the final netlist.

Poll a statistics counter (``ECC_COUNT_0`` to ``_6``, ``SCRUB_COUNT``, ``DISCARDS``, ``EEP_COUNT``,
``PORT_STATS_1`` to ``_3``, ``CTRL_ERRORS_1`` to ``_3``) this way:

1. Read the register and add each field to your running totals.
2. Write the value that you read back to the same register.

In release 1.1, the write subtracts each field's written value, so every event counted between the read and the
write stays in the field for the next poll, and an aborted write loses nothing. Writing all ones empties the fields,
as in release 1.0. In release 1.0 the same write clears the fields, so the events between the read and the write
(at least one 40-bit transfer, about 470 core cycles at 10 MHz ``spi_sclk``) are lost. ``TMR_STATUS`` keeps the
clear of release 1.0 in both releases (Sibillini-RTR interface, Registers).

Known limitation in releases 1.0 and 1.1: the receive buffers keep no copy of a word's end flag, unlike the retry
buffers. When the only word of a one-word packet is read from a receive buffer as uncorrectable, the router discards
that packet, counts it in the buffer's ``ECC_COUNT_i`` field of uncorrectable words, and goes on discarding up to
the next EOP on that VC, so the next packet on the same VC and input is lost too, with no count of its own. Treat
each uncorrectable receive-buffer count as the possible loss of two packets (Design review, F2). Release 1.2,
which is being built, keeps three copies of the end flag beside each receive-buffer word and ends the discard at an
uncorrectable word whose copies vote for an end (specification, Revisions).
