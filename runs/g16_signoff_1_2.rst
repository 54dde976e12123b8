G16: sign-off of the base R19 and the ECO M6 for release 1.2
============================================================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
d6e05d2, at 8 threads, in ``build`` on the stages of R17. The new hook of
the routed repair changed the inputs of every layout stage, so stages 1 to
14 were built again (synthesis had not changed), and stages 1 to 12 came
out as R17's. The base's final DEF and netlist came out byte for byte as
those of run R19 (sha256 of the DEF 8c5ede2e...), and the ECO's as those of
run M6 (c2130286...). It took 120 minutes and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS barbet_hdc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 22 passed, 0 failed

The records in ``runs/signoff.csv`` take the figures of R19 and M6 in place
of those of R17 and M5 (run G13).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G13 base (R17)
     - G16 base (R19)
     - G16 ECO (M6)
   * - setup slack, worst (ps)
     - +38.7
     - +31.7 (``func`` at SS)
     - +31.7 (``func`` at SS)
   * - hold slack at SS, TT, FF (ps), both modes
     - +40.4, +27.3, +17.2
     - +41.5, +28.2, +17.1
     - +41.0, +28.4, +17.1
   * - ``clk_core`` insertion and skew at SS (project check)
     - 311.0, 42.0
     - 313.2, 46.5
     - 313.2, 46.5
   * - ``clk_axi`` insertion and skew at SS (project check)
     - 294.8, 7.8
     - 291.6, 6.8
     - 291.6, 6.8
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 276.4 / 283.4
     - 275.0 / 279.6
     - 274.7 / 279.6
   * - clock skew, port skew, clock slew (ps)
     - 38.7, 22.7, 42.2
     - 38.5, 23.9, 42.8
     - 39.0, 24.1, 42.8
   * - power in the workload at TT (mW), of it SRAMs
     - 143.8, 108.4
     - 143.5, 108.2
     - 143.5, 108.2
   * - standard cells' part (mW), of it the spare cells, of it the clock network
     - 35.4, 0.18, 10.6
     - 35.3, 0.18, 10.6
     - 35.3, 0.18, 10.6
   * - static IR drop VDD / VSS
     - 1.99% / 1.98%
     - 1.99% / 1.97%
     - 1.99% / 1.97%
   * - cell area (um2), of it the spare cells
     - 13,657.7, 199.4
     - 13,646.5, 199.4
     - the base's cells
   * - placed standard cells, SLVT share, utilization with taps
     - 80,972, 10.1%, 57.0%
     - 80,939, 10.1%, 56.9%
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
     - 0.4 ps
     - 0.7 ps
     - 0.7 ps
   * - scan shift of the final netlist
     - 16 chains, 20,234 flops
     - 16 chains, 20,234 flops
     - 16 chains, 20,234 flops

The project's steps of the base read:

.. code-block:: text

    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    clock clk_core ss func: 20155 sinks (18 SRAM), insertion 313.2 ps at g_plane[3].u_plane_rx.g_row[1].g_slot[1].beat_value[52]$_DFF_P_/CLK, earliest 266.7 ps at g_plane[1].u_plane_rx.u_buffer_low.u_macro/clk, skew 46.5 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 291.6 ps at u_axi_slave.request_wdata[28]$_DFFE_PP_/CLK, earliest 284.8 ps at u_axi_slave.write_address[12]$_DFFE_PP_/CLK, skew 6.8 ps
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 3 joints, 0.141 um, counted as via landings
    PASS slvt: 10.1% of 80939 standard cells are SLVT (8185), at most 28%
    PASS utilization: 56.5% in 14_eco.odb, +2.5 points from the floorplan, 56.9% with taps, reported without a limit
    scan: all 16 chains passed, 20234 flops
    sim: reset check PASS

The worst setup path of the base comes in from ``plane0_data[49]`` to a
beat register of plane 0's receiver (+31.7 ps at SS), where the routed
repair stopped at its setup margin of 30 ps. The spare cells' power is the
sum over their instances in sign-off's power report. The workload power is
0.4 mW under its target of 143.7 mW plus the spares' 0.18 mW.

The ECO M6 is bound as run record M6 describes: 39 cells of the patch (16
``NOR2x1``, 15 ``INVx1``, 3 ``NAND2x1``, one each of ``AO32x1``,
``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and the ``SDFHx1``
``spare_full072_flop``) and 14 spare ``BUFx2``, 53 spares and 171 pins in
all, 37 moved pins and no base cell freed. No binding again and no hold
repair was needed. Its 94 changed nets route on M2 to M5 (M2 272.7 um, M3
421.6 um, M4 660.0 um, M5 463.2 um of wire), none across an SRAM. Sign-off
counts 97 nets that differ from the base, 52 of them new. Its worst setup path is the base's, from the input ``plane0_data[49]``
(+31.7 ps at SS); the worst path from the freeze flop read +37.0 ps in the
partial sign-off of run M6.

Not checked
-----------

The DRC deck judged the windows that the command samples. The kit has no
antenna rules and no LVS deck. The hottest global-route area (116% on R19)
is a release target that ``make signoff`` does not judge; it comes from
``make report-congestion`` (run record R19). After the run, in the same build folder, ``make report-cells`` counted
79,053 standard cells of the design, 1,886 spare cells and 4,875 hold
buffers, ``make report-congestion`` read 116%, ``make equiv-final`` proved
the routed netlist EQUIVALENT to the placed one, and ``make
test-eco-layout`` saw every one of its eight checks fail on its bad input.

.. code-block:: text

    PASS cells: 80939 standard cells of 14_eco classified, 79053 of the design and 1886 spare cells
    congestion: router: Tightest area (223.4, 134.5) (225.7, 136.8) um: 116% of what detailed routing can fill; 4.2% of the die is above 100%.
    test: every ECO check failed on its bad input
