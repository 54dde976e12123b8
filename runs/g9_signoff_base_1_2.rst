G9: sign-off of the base layout of release 1.2
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
f251527. It took the layout of run R14, built from synthesis at 8 threads
by the same commit, wrote the final DEF, netlist, GDS and hand-off views,
ran the sign-off command with the locked limits and the outline goal, and
then the project's own checks. It took 39.3 minutes and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 12 passed, 0 failed

The record check wrote its 16 figures to ``runs/signoff.csv``. A first run
of the same command on layout R14g (run record R14) was stopped during its
sign-off step once R14 had been routed, and one before it on R14e, whose die
was three sites wider, was stopped as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G6 (release 1.1, layout R13)
     - G9 (layout R14)
   * - setup slack, worst (ps)
     - +42.9 (``func`` at SS)
     - +51.5 (``func`` at SS); ``shift`` +4,109.0
   * - hold slack at SS, TT, FF (ps), both modes
     - +42.1, +27.0, +18.9
     - +41.3, +27.3, +16.8
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 281.4 / 302.5
     - 297.9 / 312.9
   * - clock skew, port skew, clock slew (ps)
     - 42.2, 21.6, 38.9
     - 39.0, 23.2, 41.7
   * - power in the workload at TT (mW), of it SRAMs
     - 143.7, 108.4 (estimate)
     - 143.4, 108.4 (estimate)
   * - standard cells' part (mW), of it the spare cells
     - 35.3
     - 35.0, 0.18
   * - static IR drop VDD / VSS
     - 2.01% (14.0 mV) / 1.97% (13.8 mV)
     - 1.99% (13.9 mV) / 1.98% (13.8 mV)
   * - cell area (um2), of it the spare cells
     - 13,572.0
     - 13,671.3, 199.4
   * - placed standard cells, utilization
     - 80,174, 56.8%
     - 81,006 (1,886 of them spare), 57.0%
   * - wire length, wire capacitance
     - 1.196 m, 214.3 pF
     - 1.193 m, 209.9 pF
   * - DRC violations, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
   * - bench throughput, latency
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles
   * - coverage, mutants (all, control)
     - 100% / 99.6%, 96.7%, 95%
     - 100% / 99.6%, 96.7%, 95%

The electrical check held every pin to the 227 ps of the constraints in
both modes and all corners. The spare cells' power is the sum over their
instances in the power report; the spares draw clock power in their flops
and leakage in the rest. Without them the standard cells draw 34.8 mW.

The project's checks in the same run read:

.. code-block:: text

    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    clock clk_core ss func: 20155 sinks (18 SRAM), insertion 341.0 ps at g_plane[1].u_plane_rx.g_row[0].g_slot[3].beat_value[106]$_DFF_P_/CLK, earliest 279.3 ps at g_plane[1].u_plane_rx.u_buffer_low.u_macro/clk, skew 61.7 ps
    clock clk_core ff func: 20155 sinks (18 SRAM), insertion 228.1 ps at g_plane[1].u_plane_rx.g_row[0].g_slot[3].beat_value[106]$_DFF_P_/CLK, earliest 194.4 ps at g_plane[1].u_plane_rx.u_buffer_low.u_macro/clk, skew 33.7 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 326.6 ps at u_axi_slave.request_wdata[28]$_DFFE_PP_/CLK, earliest 319.9 ps at u_axi_slave.write_address[12]$_DFFE_PP_/CLK, skew 6.7 ps
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 1 joints, 0.036 um, counted as via landings
    PASS slvt: 10.2% of 81006 standard cells are SLVT (8251), at most 28%
    PASS utilization: 56.5% in 14_eco.odb, +2.5 points from the floorplan, 57.0% with taps, reported without a limit
    scan: all 16 chains passed, 20234 flops
    sim: reset check PASS

The ``clk_core`` sinks include the 133 spare flops, and the scan shift went
through them. The read-back of the views came within 0.6 ps of sign-off in
every mode and corner.

Clock insertion and skew
------------------------

Insertion delay and skew of ``clk_core`` at SS, 341.0 ps and 61.7 ps, are
within the limits of 350 and 80 ps but miss the release's targets of 330
and 60 ps (release 1.1: 322.2 and 55.8 ps). The tree of the northern egress
tap reaches its registers at a median of 358.5 ps after the tree stage
(R13: 339.2 ps), and the other taps are delayed to it. One attempt hung the
spare flops on the nearest tree leaf after the tree instead of letting the
tree builder reach them: the northern egress tree then came at 360.1 ps
before the tap delays, so the spares do not set it, and their own arrivals
rose to 404.8 ps at the far ends. That attempt was dropped; no other was
made.

Not checked
-----------

The DRC deck judged the windows that the command samples. The kit has no
antenna rules and no LVS deck. The project's equivalence proof of the
routed netlist (``make equiv-final``) was not run. The second placement of
R14 was not signed off; its routed-design check and routed repair are in
run record R14.
