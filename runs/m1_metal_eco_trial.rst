M1: metal-only ECO stages on a trial base
=========================================

The ECO stages of the Barbet-HDC metal-only ECO guide were run on the routed
layout of trial R14a of release 1.2 with its spare clusters (stage
``14_eco``, with its ``spares.plan`` and ``spares.places``), at 4 threads,
with the trial patch of ``tests/cases/eco_trial.patch`` as it stood then.
The patch and the bad inputs of ``make test-eco-layout`` name cells and nets
of that layout; they were written again for the base of R14 in run M3, with
the same recipe on other cells. The patch registers the AND of two flop
outputs in a spare flop (a spare NAND2 into the flop's data input), registers
a flop output again in a second spare flop, puts a spare BUFx2 in series with
one load of ``net2734``, and moves the inverter ``_070763_`` onto a spare
INVx1 and frees it.

Binding and routing
-------------------

Each gate found a spare in reach. The repeater's pins lie on both sides of a
plane SRAM, and the nearest BUFx2 stands 23.9 um from their centre:

.. code-block:: text

    eco: eco_repeat       BUFx2    on spare_full031_buf       23.9 um from the centre of its pins, slack 94.7 ps
    eco: eco_and_n        NAND2x1  on spare_full050_nand0      0.8 um from the centre of its pins, slack 215.2 ps
    eco: eco_copy_q       SDFHx1   on spare_full028_flop       3.7 um from the centre of its pins, slack 555.7 ps
    eco: freed _070763_, its inputs on spare_full093_low

Thirteen nets were routed, three of them across an SRAM on M2 to M7, in 12 s
of routing, and every other net came through unchanged. The first run held
the crossing nets to M2 to M5 by a fault of the script. Routed round the
SRAM then, the repeater's path lost 13.6 ps of setup slack (+20.7 ps at
SS). Across it on M6, the repeater's pin reads +59.0 ps, and the block's
worst path is the base's own.

Timing
------

The copy register's hold slack was +8.4 ps at FF, under the margin of
17 ps, so one round put a spare BUFx2 (``spare_full028_buf``) in front of
it, which gave +20.4 ps at that pin.

.. list-table:: Slack on sign-off's extraction (ps)
   :header-rows: 1

   * - Layout
     - Setup func SS
     - Hold func SS
     - Hold func FF
     - Hold shift FF
   * - Base
     - +34.3
     - +42.6
     - +17.3
     - +17.3
   * - After routing the patch
     - +34.3
     - +42.6
     - +8.4
     - +8.4
   * - After one hold round
     - +34.3
     - +42.6
     - +17.3
     - +17.3

Layers
------

The final DEF differs from the base in 15 nets (4 added, 1 removed) on M1
to M7. M6 and M7 changed by the three crossing nets and by the old wire of
``net2734``, which ran on M6 and M7 in the base. The routed-design check
reads the same on the ECO as on the base: no shape on a reserved track, no
missing padding, and one trunk segment of 0.072 um on M2
(``clk_axi_trunk_north``), which the base already has.

.. code-block:: text

    changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    unchanged: V7 M8 V8 M9 V9

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time (s)
   * - ``eco-bind``
     - 20
   * - ``eco-route``
     - 32
   * - ``eco-base-time``
     - 105
   * - ``eco-time`` (two timings, one hold round)
     - 233
   * - ``eco-final`` (GDS merge 71 s)
     - 99
   * - ``test-eco-layout``
     - 230

Each extraction took 64 to 73 s. ``make test-eco-layout`` saw every check of
the stages fail on its bad input. The sign-off command was not run on the
result, and the TT corner was not timed.
