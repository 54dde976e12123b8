R20: the counter freeze and two RTL mends, laid out anew
========================================================

Release 1.2 had two defects that need an RTL change. A checksum field at an
odd template offset got its adjust byte-swapped, because the terms of the
covered edits were aligned to even template offsets and every checksum edit
added the same total to its ``~HC``; the RFC 1071 example header at template
offset 15, with its identification replaced, came out with 0xB0E6 in place
of 0xB1E5. And a ``HOLD`` write through byte 3 alone made stage 2's lookups
from the raw write data while stage 2 held the merged context, so the
design's own forwarding assertion fired on a legal write after a ``STATE``
write of that context.

Both mends and the counter freeze of release 1.2's metal-only ECO (run M6)
are now in the RTL: commit b129e57 applies the freeze patches of ``eco/`` to
``rtl/`` and ``tb/``, and commit ab8ca2f swaps the checksum total by the
parity of each checksum edit's offset and takes the lookups of every slot
from the context that stage 2 holds. The checksum change adds a byte swap
of 32 bits in front of each checksum edit's compression, which a metal-only
ECO would have had to build from spares for all four checksum edits, next
to the delta engine. The layout was
therefore made anew, with the flow of R19 unchanged (``make final`` at 8
threads, spare clusters, the M6 cut at the SRAM pin edges and the routed
repair padding only missed hold ends). R20s2 is the same flow from the
second global placement draw (``make FLOW_BUILD=build/seed2
FLOW_PLACE_SEED=2 eco``).

Result
------

Layout figures are the flow's and ``make report-cells``,
``make report-congestion`` and ``make check-clocks`` on R20. The sign-off
figures of R20 are those of run G18.

.. code-block:: text

    Note: [FLOW-040] 63650 cells, 20102 of them registers, area 34390.7; the clock of 909 ps is met with 0 ps to spare
    [INFO DRT-9903] check_drc: 0 violations.
    route: 0 antenna violations
    [INFO RSZ-0046] Found 270 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 174 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 31.127, total 0.000, hold slack 16.145, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 31.127, total 0.000, hold slack 17.125, pins at or over limits 0.
    congestion: router: Tightest area (176.7, 133.4) (179.0, 135.7) um: 118% of what detailed routing can fill; 4.2% of the die is above 100%.
    PASS cells: 82016 standard cells of 14_eco classified, 80130 of the design and 1886 spare cells

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.2 base)
     - R20
   * - Synthesized cells
     - 63,600
     - 63,650
   * - Standard cells of the design
     - 79,053
     - 80,130
   * - Hold buffers
     - 4,875
     - 4,859
   * - Buffers of the routed repair
     - 112
     - 175
   * - Tightest global-route area
     - 116%
     - 118%
   * - Routing and antenna violations
     - 0, 0
     - 0, 0
   * - Spare cells, worst reach
     - 1,886, 21.8 um
     - 1,886, 20.8 um
   * - ``clk_core`` insertion and skew at SS
     - 313.2, 46.5 ps
     - 304.6, 51.7 ps
   * - ``clk_axi`` insertion and skew at SS
     - 291.6, 6.8 ps
     - 294.3, 6.2 ps

The design has 1,077 more standard cells than R19, most of them from the
placement repair of the new netlist (7,959 cells at global placement); the
count stays under release 1.1's 80,174. The tightest area moved from a
template SRAM's pin edge to the corridor between the two template banks,
just below the southwest corner of a template SRAM of bank 1 (176.7,
133.4 um), at 118% against release 1.1's 119%.

The project's routed-design check counts two steps in the via stacks from
the M6 trunk down to trunk buffer pins as trunk wire below M6 (0.051 um on
M3 and 0.068 um on M5, run record G18); R19 had none.

R20s2 routed with no violation (0 routing and 0 antenna violations); its
routed repair added 37 hold buffers and ended at +17.1 ps of hold at FF
against its aim of 17 ps, with +30.6 ps of setup.

Not checked
-----------

R20s2 was neither signed off nor counted by ``make report-cells``; its
routed-design check finds one such step (0.054 um). No
metal-only ECO of the checksum mend on R19 was tried.
