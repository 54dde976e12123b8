R9: SRAM clocks in the tree's balance
=====================================

In release 1.0 the earliest clock sink of clk_core was an SRAM, the clock pin
of template lane 3 of bank 0 at 251.2 ps at SS, and it set the skew of
72.1 ps. The tree stage gives each SRAM clock pin a BUFx12f of its own and
hangs that buffer on a net of the tree near the SRAM. The old rule took the
parent net of the nearest leaf, and a net counted as a leaf when any of its
loads had a pin named ``CLK``. A clock gate's clock pin has that name too, and
the tree builder reaches clock gates early by the gate's own delay, so some
of these leaves sat only one or two levels below the tap. The clock tree log
of R8 shows the choice:

.. code-block:: text

    cts: u_ctx_store.g_template_bank\[0\].g_lane\[3\].u_template.u_macro beside clkbuf_leaf_0_clk_core_tap_delta, 7.9 um from it

In the same log the router reports that the delta tap reaches a clock gate
62.3 ps before its last register. On the routed R8 at SS,
``clkbuf_leaf_0_clk_core_tap_delta`` drives only the clock gate
``u_delta.u_stage2_gate.u_icg_region1`` and one more buffer. Its parent net,
two levels below the tap, arrives at 220.9 ps, the SRAM's buffer output at
248.7 ps and the SRAM pin at 251.2 ps, while the delta tap's registers arrive
at 282.6, 302.6 and 317.3 ps (earliest, median and latest). Template lanes 2
of bank 0 and 1 of bank 1 and the high buffer of plane 2 were early in the
same way (251.4, 253.6 and 268.0 ps).

The fix
-------

Commit b340d4a changes only the tree stage. Each SRAM keeps its BUFx12f, and
the buffer goes on the net of its own tap's tree, within reach, whose arrival
plus the buffer's delay comes closest to the median arrival of that tap's
registers. The median is taken through the clock gates down to real
registers, and the search passes only tree buffers, so no SRAM is gated. The
cost of a net is its miss plus 0.5 ps per um of distance, and no net may put
an SRAM more than 5 ps ahead of its target. The buffer delay is first taken
as 28 ps, then measured, and the choice is made again. The eight plane SRAMs
(``fakeram7_64x256``) aim 40 ps ahead of their tap's median, so that the
clock carries part of the flat 50 ps hold that their typical views ask at
every input. The new stage log reads, for example:

.. code-block:: text

    cts: g_plane\[3\].u_plane_rx.u_buffer_high.u_macro on clknet_1_2__f_clk_core_tap_plane_east, 25.7 um from it, 247.7 ps expected for 244.7 ps
    cts: u_ctx_store.g_template_bank\[0\].g_lane\[3\].u_template.u_macro on clknet_leaf_45_clk_core_tap_delta, 17.5 um from it, 321.9 ps expected for 319.6 ps
    cts: u_ctx_store.g_template_bank\[0\].g_lane\[3\].u_template.u_macro clock at 320.4 ps, +0.9 ps from its target

After the fix every SRAM other than a plane SRAM lands at 297.8 to 309.0 ps
at SS, and the project's clock check (``make check-clocks``) passes all six
mode and corner checks on the routed layout:

.. code-block:: text

    clock clk_core ss func: 20022 sinks (18 SRAM), insertion 322.6 ps at g_plane[0].u_plane_rx.g_row[1].g_slot[1].beat_value[7]$_DFF_P_/CLK, earliest 266.9 ps at g_plane[3].u_plane_rx.u_buffer_high.u_macro/clk, skew 55.7 ps
    PASS skew-clk_core: skew 55.7 ps against 80 ps

Runs
----

Each trial ran the whole flow at 4 threads in a build folder of its own,
on the split-stage flow that precedes the change, with only the tree stage
changed. The trial baseline is that flow unchanged. Insertion, earliest sink
and skew are the project's clock check on the routed layout (``14_eco``).
Hold buffers on plane SRAM inputs count the ``holdN`` cells whose chain ends
at a plane SRAM input, and those ending one gate before it in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (release 1.0)
     - trial baseline
     - fix only
     - advance 50 ps
     - R9 (advance 40 ps)
   * - clk_core insertion, SS (ps)
     - 323.3
     - 325.1
     - 323.6
     - 331.0
     - 322.6
   * - earliest sink, SS (ps)
     - 251.2, template bank 0 lane 3
     - 252.0, template bank 0 lane 3
     - 278.7, register ``u_delta.stage2_operand[3][23]``
     - 254.1, plane 0 high
     - 266.9, plane 3 high
   * - clk_core skew SS / FF (ps)
     - 72.1 / 42.2
     - 73.0 / 42.2
     - 44.9 / 23.2
     - 76.9 / 47.0
     - 55.7 / 28.9
   * - hold buffers on plane SRAM inputs, after the tree's repair
     - 5,296
     - 5,445 (+115)
     - 5,809 (+18)
     - not counted
     - 1,889 (+267)
   * - hold buffers on plane SRAM inputs, routed
     - 5,458
     - 5,543 (+242)
     - 5,839 (+39)
     - not counted
     - 2,741 (+829)
   * - hold buffers on the ten other SRAMs, routed
     - 113
     - 120
     - 134
     - not counted
     - 150
   * - all hold buffers
     - 15,969
     - 15,782
     - 15,667
     - not counted
     - 13,492
   * - standard cells
     - 90,035
     - 90,203
     - 90,121
     - not counted
     - 87,847
   * - setup SS, hold SS / FF, last report of the routed repair (ps)
     - +19.9, +41.9 / +20.0
     - +38.7, +45.1 / +20.1
     - not read
     - not read
     - +17.5, +47.7 / +20.1

The R8 counts of plane SRAM buffers come from the hold sort of ``make
report-cells``, which counts whole chains by the load at their end, and are
close to, but not the same count as, the trial columns.

The fix alone costs about 300 hold buffers, because the high buffers of
planes 0 and 2 had been early by accident. With the 40 ps advance the plane
SRAM clocks moved 26.8 to 34.0 ps earlier at SS and 15.0 to 22.9 ps earlier
at FF, so the advance pays about 0.65 ps at FF for each ps taken at SS. The
plane SRAMs now sit about 20 ps ahead of the registers that drive their
inputs at FF, and 16 to 34 ps at SS. Their routed margins at SS stay wide:
input setup at least 94.9 ps, output setup at least 121.8 ps, and output
hold at FF at least 177.9 ps. The routed layout has zero counts on the five
items of ``make check-routed``.

The setup of +17.5 ps at SS is the last report of the routed repair as
release 1.0 made it, which run record R12 shows to describe the repair's
last round rather than the filled layout. Its worst path runs from
``u_csr.counter[8][0]`` to ``u_csr.counter[8][30]``.

What failed
-----------

An advance of 50 ps misses both bars of release 1.1, skew at most 72.1 ps
and insertion at most 330 ps. It moves the west plane SRAMs up one level of
the tree, and the levels lie about 25 ps apart. The extra stubs on the
level-1 nets also slowed the west plane tree by about 6 ps. A larger advance
than 40 ps needs a finer step than one tree level.

Not checked
-----------

No trial was signed off, and sign-off slack, the second placement, power,
area, IR drop, the scan shift and equivalence were not run on them. The
integrated layout of release 1.1 is recorded in its own record (R13), which
will be written later.
