G4: sign-off of the closed layout
=================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout of run R8 from the
committed files (flow of commit 3c5b235, RTL of commit 9f024f3), wrote the
GDS and the hand-off views, ran the sign-off command in both modes at SS,
TT and FF against the locked limits with the outline goal, and then the
project's own checks. It took 41 minutes on 8 threads and ended with:

.. code-block:: text

    PASS  goals        3 of 3 items passed
    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    scan: FAIL chain 11 stops after 1333 flops: net _014892_ reaches no scan flop and no scan_out
    signoff: 11 passed, 1 failed: scan-shift

The scan shift failed in the project's chain tracer, not in the netlist.
The routed repair had driven ``scan_out[11]`` through an ``INVx3`` and a
``CKINVDCx20``, and the tracer did not take the kit's clock inverters for
inverters. Commit d7c86e5 taught it to, and ``make scan-shift`` on the same
netlist then passed all 16 chains; its bad cases still fail. The record
check compares nothing in a run that writes the figures, which went to
``runs/signoff.csv``. Antenna is not applicable because the kit has no
antenna rules. The DRC deck ran on 143 of the die's 713 windows and found no
violation in the rules it judges; 118,250 markers lie in the 13 rules that
stock blocks break too.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3 (layout R6)
     - G4 (layout R8)
   * - die area, goal at most 68,500 um2
     - 68,482 um2 (goal not yet locked)
     - 68,482 um2
   * - setup slack, worst (ps)
     - +40.3
     - +32.2 (``func`` at SS); ``shift`` +4,330.1
   * - hold slack at SS, TT, FF (ps)
     - +34.8, +22.6, +10.7
     - +33.8, +30.5, +18.2
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 282.5 / 293.2
     - 280.2 / 300.6
   * - clock skew, port skew, clock slew at TT (ps)
     - 37.9, 19.7, 40.6
     - 40.1, 22.0, 41.1
   * - power (mW), of it SRAMs
     - 144.7, 108.3 (estimate)
     - 144.8, 108.5 (estimate)
   * - static IR drop VDD / VSS
     - 2.90% / 2.39% (estimate)
     - 2.01% (14.1 mV) / 1.98% (13.9 mV) (estimate)
   * - DRC violations, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
   * - placed standard cells, utilization
     - 85,957, 57.6%
     - 90,035, 58.0% (cells, taps and SRAMs over the core)
   * - bench throughput, latency
     - 550.05 Mcells/s, 10 cycles
     - 550.05 Mcells/s, 10 cycles

The drop peaks at the state SRAM of bank 1 on VDD and at the plane 0 SRAM
on VSS, 0.7 points under the 2.7% that the specification's margin allows.
The VSS figure of G3 counted four bumps whose pads lay past the east edge;
G4 feeds VSS at the 120 points of this die (run record R7).

The project's checks in the same run read:

.. code-block:: text

    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    clock clk_core ss func: 20022 sinks (18 SRAM), insertion 323.3 ps, skew 72.1 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 310.7 ps, skew 3.6 ps
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count trunk-stack-joints: 2 joints, 0.084 um, counted as via landings
    count reserved-track-shapes: 0
    count missing-padding: 0
    PASS slvt: 9.5% of 90035 standard cells are SLVT (8550), at most 28%
    PASS utilization: 57.5% in 13_eco.odb, +3.5 points from the floorplan
    sim: reset check PASS

The read-back (``make check-readback``) came within 0.6 ps of sign-off in
every mode and corner; ``func`` at SS read +32.75 ps of setup and +34.24 ps
of hold against sign-off's +32.22 and +33.75. The skew of ``clk_core`` rose from 57.8 to 72.1
ps, 7.9 ps under the limit: the earliest sink is now the clock pin of
template lane 3 of bank 0 at 251.2 ps. Why that SRAM's clock arrives
earlier than in R6 was not looked into. The
project's check takes the latest and earliest late arrival over every
register and SRAM clock pin, and sign-off reports its own skew figure.
