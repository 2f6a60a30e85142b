Integration notes
=================

Sibillini-RTR is delivered as a complete die with its pad ring and seal ring. This note tells you what the hand-off
contains and what the board and the system software must provide.

Hand-off views
--------------

=========================  ==========================================================================
View                       Contents
=========================  ==========================================================================
GDS                        the filled chip with seal ring, top cell ``sibillini_chip``
netlist                    the final Verilog netlist with scan chains, clock trees and fill removed
LEF                        the die outline with its 83 bond pads
Liberty                    the chip's timing at the slow, typical and fast corners
SPEF                       parasitics of the final layout at each corner
SDC                        ``constraints/func.sdc`` and ``constraints/shift.sdc``
pad list                   the pads in ring order with side, signal and cell
IR and EM maps             drop and current density at 1.25 times the sustained workload's power
=========================  ==========================================================================

``make handoff`` builds every view into ``build/handoff`` from the committed sources.

Board
-----

- ``core_clk`` must run at 118 MHz or less in operation, and at 20 MHz in scan shift. ``lane_clk`` is the 50 MHz
  clock shared with the three SerDes parts. The two are asynchronous.
- Each SerDes must drive its symbols between 2 ns and 11 ns after the rising edge of ``lane_clk`` at the chip's
  pin, and must sample the chip's symbols 12 ns after that edge. The chip's outputs are rated for 10 pF.
- ``rst_n`` must be held low for at least 1 us. It may be released at any time.
- ``test_mode`` and ``scan_enable`` must be tied low in operation.
- The SPI host runs mode 0 at 10 MHz or less and keeps ``spi_cs_n`` high for at least 200 ns between
  transactions.

Software
--------

After reset, you must write every routing table entry that will be used, because the SRAM content is undefined
at power-up. The links start on their own once both ends are out of reset. Read ``LINK_STATUS`` to see them
active, and read ``TMR_STATUS``, ``ECC_COUNT_i`` and ``PORT_STATS_K`` from time to time to watch upsets and link
errors.
