R2: regional clock gates and the routed repair
==============================================

Runs C1 and R1 missed the insertion delay and skew limits by a wide margin
(``clk_core`` 561.4 ps and 112.6 ps at SS in R1). The clock path of the
latest register showed where the time went. The trunk took six stages to
the egress taps (about 240 ps at the tap's input), and each RTL clock gate
sat on a tap's tree and drove its whole register bank through a tree of its
own, up to 1,024 flops across the egress strip behind one gate, which added
three to five levels after the gate. The padding that then evened out the
ungated leaves added up to six delay buffers in series (200 ps) to the
early registers.

.. code-block:: text

    R1, latest egress register, SS, placed wires (ps)
       172.4  clk_core_trunk_buffer_delta/A
       238.8  clk_core_tap_buffer_egress_north/A
       357.3  u_assemble.u_output_gate.u_icg/CLK
       547.0  u_assemble.egress_data[1000]/CLK     three tree levels behind the gate

The flow gains a stage, ``flow/clock_gates.tcl``, that splits each gate
whose flops number over 24 or span over 30 um into regional copies, each
driving one compact group of flops without a tree and placed among them.
The 370 gates of the netlist became 1,353; every copy shares the gate's
clock, enable and test enable. The clock tree script then builds the trees
on the tap nets alone, with SLVT buffers, and counts each gate as a sink.
The trunk reaches the east side through the plane corridor in three stages
instead of five, and its buffers are SLVT BUFx16f. The earlier taps are
delayed after their tap buffer (25 buffers in all) to the latest tap's
median arrival, in place of padding at the leaves. Each SRAM gets a
BUFx12f of its own beside the nearest leaf buffer, because its 25 fF clock
pin on a leaf net delayed that leaf's registers by 30 to 40 ps.

.. code-block:: text

    R2, latest egress register, SS, placed wires (ps)
       134.2  clk_core_trunk_buffer_delta/A
       202.7  clk_core_tap_buffer_egress_north/A
       325.9  u_assemble.u_output_gate.u_icg_region37/CLK
       358.2  u_assemble.egress_data[621]/CLK      the gate drives 16 flops

The routing stage now repairs setup and hold on the global routes before the
detailed route, and a new stage (``flow/eco.tcl``) repairs on extracted
wires of both modes at SS and FF with 10 ps in hand, then fills the rows.
The whole flow, from synthesis to the filled layout, took 6 minutes on 8
threads.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - R1
     - R2
   * - ``clk_core`` insertion / skew (ps)
     - 561.4 / 112.6
     - 339.4 / 48.5
   * - ``clk_axi`` insertion / skew (ps)
     - 484.3 / 18.5
     - 335.6 / 6.3
   * - ``clk_core`` at TT, FF (ps)
     - 405.9 / 83.8, 318.0 / 67.9
     - 268.0 / 34.1, 232.7 / 28.0
   * - setup WNS, TNS (ps)
     - -44.6, -1,635
     - +21.5, 0
   * - hold WNS SS / FF (ps)
     - -5.2 / -13.6
     - +18.8 / +10.3
   * - shift mode setup / hold SS (ps)
     - not read
     - +4,428.2 / +16.8
   * - standard cells, SLVT share
     - 87,710, 5.3%
     - 82,207, 10.6%
   * - utilization (cells and SRAMs over the core)
     - 57.4%
     - 56.7%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The timing figures come from the router's own extraction with the kit's
rules (``reports/eco_figures.txt``), and the clock figures from
``make check-clocks`` in a session of one corner each. ``make
check-routed`` reads 0 trunk shapes below M6, 0 shapes on reserved tracks
and 0 padding faults. Global routing ended with no overflow, the hottest
spot at 135% of what detailed routing can fill, at (140, 99) um in the
corridor.

The run was made on RTL commit 9f024f3 with the flow of commit 146e505.
Not run in this record: the sign-off command, whose first whole run on this
layout is run G1.
