G6: sign-off of the layout of release 1.1
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
b0d1e93, whose flow is that of commit f5721d8. It rebuilt the layout of run
R13 from synthesis at 8 threads, wrote the final DEF, netlist, GDS and
hand-off views, ran the sign-off command with the locked limits and the
outline goal, and then the project's own checks. It took 49.6 minutes and
ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 12 passed, 0 failed

The record check wrote its 16 figures to ``runs/signoff.csv`` and compared
none, since that is what ``--record`` asks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G4 (release 1.0, layout R8)
     - G6 (layout R13)
   * - setup slack, worst (ps)
     - +32.2 (``func`` at SS)
     - +42.9 (``func`` at SS); ``shift`` +4,102.3
   * - hold slack at SS, TT, FF (ps), both modes
     - +33.8, +30.5, +18.2
     - +42.1, +27.0, +18.9
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 280.2 / 300.6
     - 281.4 / 302.5
   * - clock skew, port skew, clock slew (ps)
     - 40.1, 22.0, 41.1
     - 42.2, 21.6, 38.9
   * - power in the workload at TT (mW), of it SRAMs
     - 144.8, 108.5 (estimate)
     - 143.7, 108.4 (estimate)
   * - standard cells' part: internal, switching, leakage (mW)
     - 36.3 in all
     - 35.3 in all
   * - static IR drop VDD / VSS
     - 2.01% (14.1 mV) / 1.98% (13.9 mV)
     - 2.01% (14.0 mV) / 1.97% (13.8 mV)
   * - cell area (um2)
     - 14,355.7
     - 13,572.0
   * - placed standard cells, utilization
     - 90,035, 58.0%
     - 80,174, 56.8% (cells, taps and SRAMs over the core)
   * - wire length, wire capacitance
     - 1.202 m, 217.6 pF
     - 1.196 m, 214.3 pF
   * - DRC violations, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
   * - bench throughput, latency
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles

The power of the standard cells is the total less the SRAMs' 108.4 mW, which
rest on the typical-only views and the specification's SRAM figures. The
drop peaks at the state SRAM of bank 1 on VDD and at the plane 0 SRAM on
VSS, as in G4.

The project's checks in the same run read:

.. code-block:: text

    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    clock clk_core ss func: 20022 sinks (18 SRAM), insertion 322.2 ps at g_plane[1].u_plane_rx.g_row[1].g_slot[2].beat_value[71]$_DFF_P_/CLK, earliest 266.4 ps at g_plane[3].u_plane_rx.u_buffer_high.u_macro/clk, skew 55.8 ps
    clock clk_core ff func: 20022 sinks (18 SRAM), insertion 216.9 ps at g_plane[3].u_plane_rx.g_row[1].g_slot[3].beat_value[55]$_DFF_P_/CLK, earliest 187.7 ps at g_plane[3].u_plane_rx.u_buffer_high.u_macro/clk, skew 29.2 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 312.0 ps at u_axi_slave.axi_rdata[3]$_DFFE_PP_/CLK, earliest 307.8 ps at u_axi_slave.request_wdata[1]$_DFFE_PP_/CLK, skew 4.2 ps
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 2 joints, 0.084 um, counted as via landings
    PASS slvt: 9.7% of 80174 standard cells are SLVT (7758), at most 28%
    PASS utilization: 56.4% in 14_eco.odb, +2.4 points from the floorplan, 56.8% with taps, reported without a limit
    scan: all 16 chains passed, 20101 flops
    sim: reset check PASS

The earliest ``clk_core`` sink is now a plane SRAM clock pin, which the flow
clocks 40 ps ahead of its registers at SS (run record R9). The read-back of
the views in a plain OpenSTA session came within 1.7 ps of sign-off in every
mode and corner (``func`` at SS: +41.30 ps of setup and +42.09 ps of hold
against sign-off's +42.92 and +42.09).

Paths through the delay cells
-----------------------------

The layout holds 2,765 delay cells, 2,753 of them among its 5,957 hold
buffers. Timed by
the router on the routed stage's extraction (a script outside the flow, on
the database of this run):

.. code-block:: text

    delay cell load fF: median 3.49 p90 5.71 max 6.30
    delay cell worst output slew (max over scenes) 146.2 ps at hold15793/Y
    worst slew at a load of a delay cell 123.7 ps at g_plane[0].u_plane_rx.g_row[1].g_slot[2].beat_value[26]$_DFF_P_/D
    worst setup slack through a delay cell (max over scenes) 42.4 ps at hold17345/Y; 8 under 50 ps
    worst slew at an SRAM input 216.1 ps at g_plane[2].u_plane_rx.u_buffer_high.u_macro/ce_in

Sign-off's electrical check passed every mode and corner, with the worst
slew 0.2398 ns against 0.32 ns at SS. Its limit is the cells' 320 ps; the
SRAM inputs' own limit of 227 ps is applied neither by sign-off nor by the
router's checks, and the worst SRAM input reads 216.1 ps above, on a pin
that no delay cell drives. The ``scan_out`` paths keep +112.6 ps of setup in
``func`` at SS (``scan_out[8]``) in the same session.

Not checked
-----------

The DRC deck judged the windows that the command samples. The kit has no
antenna rules and no LVS deck. The project's equivalence proof of the routed
netlist (``make equiv-final``) ended undecided on the trial of run R11 and
on the flow before the reorder, was not run on this layout, and is not a
step of ``make signoff``. Sign-off's own equivalence and RTL checks passed.
