G13: sign-off of the base R17 and the ECO M5 for release 1.2
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
ef2e6ab, at 8 threads, in ``build`` on the stages of the R18 trial, so that
stages 11 to 14 of the base were built again (stages 1 to 10 had not
changed). The base's final DEF and netlist came out byte for byte as in
trial run G12 (sha256 of the DEF d3fde4d3...), and so did every figure of
sign-off's report but the simulator's run time. It then built the ECO M5 on
that base and signed it off with ``signoff/barbet_hdc_eco.toml``. It took
120.3 minutes and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS barbet_hdc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 22 passed, 0 failed

The records in ``runs/signoff.csv`` take the figures of R17 and M5 in place
of those of R14 and M3 (run G10).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G10 base (R14)
     - G13 base (R17)
     - G13 ECO (M5)
   * - setup slack, worst (ps)
     - +51.5
     - +38.7 (``func`` at SS)
     - +37.7 (``func`` at SS)
   * - hold slack at SS, TT, FF (ps), both modes
     - +41.3, +27.3, +16.8
     - +40.4, +27.3, +17.2
     - +40.4, +27.3, +17.2
   * - ``clk_core`` insertion and skew at SS (project check)
     - 341.0, 61.7
     - 311.0, 42.0
     - 311.0, 42.0
   * - ``clk_axi`` insertion and skew at SS (project check)
     - 326.6, 6.7
     - 294.8, 7.8
     - 294.8, 7.8
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 297.9 / 312.9
     - 276.4 / 283.4
     - 276.5 / 283.4
   * - clock skew, port skew, clock slew (ps)
     - 39.0, 23.2, 41.7
     - 38.7, 22.7, 42.2
     - 38.7, 22.7, 42.2
   * - power in the workload at TT (mW), of it SRAMs
     - 143.4, 108.4
     - 143.8, 108.4
     - 143.8, 108.4
   * - standard cells' part (mW), of it the spare cells, of it the clock network
     - 35.0, 0.18, 10.2
     - 35.4, 0.18, 10.6
     - 35.4, not read, 10.6
   * - static IR drop VDD / VSS
     - 1.99% / 1.98%
     - 1.99% / 1.98%
     - 1.99% / 1.98%
   * - cell area (um2), of it the spare cells
     - 13,671.3, 199.4
     - 13,657.7, 199.4
     - 13,657.7, the base's cells
   * - placed standard cells, SLVT share, utilization
     - 81,006, 10.2%, 57.0%
     - 80,972, 10.1%, 57.0%
     - the base's cells
   * - cells added, removed, moved, resized; nets routed again
     - not judged
     - not judged
     - 0, 0, 0, 0; 97
   * - frozen layers
     - not judged
     - not judged
     - V0, V7, M8, V8, M9, V9 and Pad: 0 changes
   * - DRC violations, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
     - 0, passed, 0
   * - coverage, mutants
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 100%, 90% (patched bench)
   * - views read back (worst difference)
     - 0.6 ps
     - 0.4 ps
     - 1.2 ps
   * - scan shift of the final netlist
     - 16 chains, 20,234 flops
     - 16 chains, 20,234 flops
     - 16 chains, 20,234 flops

The project's steps of the base read:

.. code-block:: text

    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    clock clk_core ss func: 20155 sinks (18 SRAM), insertion 311.0 ps at g_plane[3].u_plane_rx.g_row[0].g_slot[1].beat_value[2]$_DFF_P_/CLK, earliest 268.9 ps at g_plane[1].u_plane_rx.u_buffer_high.u_macro/clk, skew 42.0 ps
    clock clk_core ff func: 20155 sinks (18 SRAM), insertion 215.4 ps at g_plane[1].u_plane_rx.g_row[0].g_slot[1].beat_value[84]$_DFF_P_/CLK, earliest 182.4 ps at g_plane[1].u_plane_rx.u_buffer_high.u_macro/clk, skew 32.9 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 294.8 ps at u_axi_slave.request_wdata[28]$_DFFE_PP_/CLK, earliest 287.0 ps at u_axi_slave.write_address[12]$_DFFE_PP_/CLK, skew 7.8 ps
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 3 joints, 0.141 um, counted as via landings
    PASS slvt: 10.1% of 80972 standard cells are SLVT (8205), at most 28%
    PASS utilization: 56.5% in 14_eco.odb, +2.5 points from the floorplan, 57.0% with taps, reported without a limit
    PASS scan-chains: 16 of 16 chains, 20234 of 20234 scan flops

The spare cells' power is the sum over their instances in sign-off's power
report. R17's clock network draws 10.6 mW against R14's 10.2 mW, since each
tap's tree built alone has more buffers, which leaves the workload power
0.1 mW under its target of 143.7 mW plus the spares' 0.18 mW. The chains of
the final netlist hold as many flops, spare flops and inversions as R14's
(integration notes, Scan); only their order after the tree differs.

The ECO M5 is bound as run record R15 to R17 describes: 39 cells of the
patch (16 ``NOR2x1``, 15 ``INVx1``, 3 ``NAND2x1``, one each of ``AO32x1``,
``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and the ``SDFHx1``
``spare_full072_flop``) and 14 spare ``BUFx2``, 53 spares and 171 pins in
all, 37 moved pins and no base cell freed. Its 94 changed nets route on M2
to M5 (M2 362.6 um, M3 517.4 um, M4 586.4 um, M5 343.7 um of wire), none
across an SRAM. Sign-off counts 97 nets that differ from the base, 52 of
them new. Its worst setup path is a base path, from the input
``plane0_data[49]`` to a plane register (+37.7 ps at SS).

Not checked
-----------

The DRC deck judged the windows that the command samples. The kit has no
antenna rules and no LVS deck. ``make equiv-final``, which is not part of
``make signoff``, was run after it on the same layout: the routed netlist
was proved EQUIVALENT to the placed one in 25 s. The hottest global-route
area of R17 (120%) is a release target that ``make signoff`` does not
judge; ``make report-congestion`` read it again after the run (run records
R15 to R17 and R18).

The pictures of the layouts, drawn by ``make final`` in the run and by
``make report-congestion`` and ``make eco-image`` after it, are
``runs/r17_final.png``, ``runs/r17_congestion.png`` and ``runs/m5_eco.png``.
