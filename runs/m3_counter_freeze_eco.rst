M3: the counter freeze as a metal-only ECO on R14
=================================================

Run M2 found the counter freeze's patch on the routed netlist of R14, but
the binding stopped: the patch needed 18 AO32x1, one a cluster, mostly near
the control registers. This run brings the patch into the layout. Each
change below was made after the run before it stopped, in a scratch ECO
folder on the base of R14 (``build/flow``), and the last one was then rebuilt
from the committed files into ``build/eco`` (``make eco-final``).

Patch search
------------

The frontier of the search had taken narrow guesses first: counter 6's
increment (``count_class``) was covered by 17 bit-wise copies of complex
gates and a late AND for the other 15 bits. A guess whose cost grew after
counterexamples was still kept, and its cone then shut out the flop output
that covers all 32 bits for one gate. The frontier now keeps a substitution
only at up to half a cell per covered point, the rest wait in a queue by
cost per point, and a guess that grows dearer goes back behind cheaper
ones. With that, ``count_class`` took the same single substitution as the
other twelve counters.

The loads behind single inverters were moved to the complement of the new
signal, which needs a spare inverter each and leaves the inverter's long
output net to be routed again. A single inverter whose loads all lie in the
changed logic is now moved whole, by its input.

.. list-table::
   :header-rows: 1

   * - Search
     - Substitutions
     - Cells before mapping
     - Moved pins
     - Mapped cells
   * - M2
     - 33 and one register
     - 100
     - 72
     - 60 gates (18 AO32x1) and a flop
   * - queue by cost per point
     - 16 and one register
     - 43
     - 53
     - 37 gates (1 AO32x1) and a flop
   * - whole inverters
     - 16 and one register
     - 28
     - 37
     - 38 gates (1 AO32x1) and a flop

The patch of the last search: 16 NOR2x1, 15 INVx1, 3 NAND2x1, one each of
AO32x1, AOI21x1, OAI21x1 and XOR2x2, one SDFHx1, 37 moved pins, no base cell
left unused. ``make eco-check`` proved it equal to the ECO netlist on all
25,626 points with ABC.

Binding
-------

The reach was measured from the centre of a gate's pins, and gates joined to
base signals took the driver's pin as their place. That put the thirteen
gating NOR2s of the counters near the control registers, where the NOR2
spares within 25 um ran out (``eco_g27``), and placed the freeze inverter at
the centre of its fourteen loads across the die. The binding now joins a
base signal on the nearest net that carries it through buffers and
inverter pairs, measures reach from the box round a gate's pins, places a
gate of more than three loads that span over 60 um by its inputs alone,
and binds first the gates that drive pins of the layout.

Timed on sign-off's extraction, the first bound layout then missed setup by
215 ps and every new net of the freeze was slow: the freeze inverter drove
22.8 fF at a 346 ps transition, a gating NOR2 15.0 fF, and its inverter
20.4 fF at 348 ps (``eco_time_0_setup.rpt``). A spare of drive x1 reaches
227 ps at about 15.5 fF. The binding now estimates each new net's load and
buffers it with spare BUFx2 (or two spare inverters) where it would take
more than a share of that, and the timing stage stops on any pin over the
transition limit.

.. list-table::
   :header-rows: 1

   * - Binding
     - Spares used
     - Worst transition
     - Setup at SS
   * - buffers at every level of a tree, 55% share
     - 56
     - under 227 ps
     - -267.7 ps (three buffers in series on the freeze and on the gated event)
   * - one level of groups, moved pins no longer taps, wire behind a gate
       weighed twice
     - 51
     - 8 pins over, behind one buffer of 43.5 fF beside the freeze inverter
     - not timed
   * - buffers beside the driver split by direction
     - 53
     - under 227 ps
     - -70.9 ps
   * - wire behind a gate weighed three times, 65% share
     - 53
     - under 227 ps
     - -118.6 ps (a gate of one far load placed by its input)
   * - inputs-only placement for gates of more than three loads
     - 52
     - under 227 ps
     - +27.1 ps

Two later trials, which kept a gate's loads within 5 um on it while its
other loads were grouped, moved buffers and gave +16.9 ps, and were
dropped; the loads within 5 um of a driver stay on it only beside the
buffers next to the driver.

The router also put one changed net (``net2592``, with M6 wire in the base)
back on M6 against its layer range: with its timing on, it moves a net at
its limit of slew or load to higher layers. The ECO's route now runs without
timing, and the timing stage checks slew and load.

Result
------

.. code-block:: text

    eco: eco_bind holds the 52 used spares and 169 pins as patched
    eco: 91 changed nets, 0 of them across an SRAM
    eco: wire of the changed nets: M2 281.1 um, M3 442.9 um, M4 669.6 um, M5 395.3 um
    eco: 0 routing violations in the whole layout
    eco: no pin over the transition limit of 227 ps
    eco_time_0: func_ss   setup WNS     27.1 TNS        0.0  hold WNS     41.3 TNS        0.0
    eco_time_0: func_ff   setup WNS    211.0 TNS        0.0  hold WNS     17.1 TNS        0.0
    changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    unchanged: V7 M8 V8 M9 V9

The layout uses 52 of the 1,886 spares: the patch's 39 cells and 13
buffers. M6, V6 and M7 change only where changed nets lost their old wire
(38, 9 and 14 shapes removed, none added). Setup at SS fell from the base's
+49.9 ps to +27.1 ps on the read path of bit 0 (``access_address[8]`` to
``acknowledge_rdata[0]``, through the decode of 0x0018, a spare buffer, the
AO32x1 and the XOR2x2), under the release's target of +30 ps. Hold is the
base's. No hold repair was needed.

``make eco-image`` draws the nets routed again and the spares over the
SRAM outlines (``build/eco/final.eco.png``, below): the changed nets gather
round the control registers in the middle of the die and reach out to the
event flops of the planes, the resync and the assembler.

.. image:: m3_eco.png
   :alt: Nets routed again and spares in use of the ECO, over the SRAM outlines

Not done in this run: the ECO's sign-off, which is run G10.
