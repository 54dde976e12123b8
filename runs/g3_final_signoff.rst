G3: sign-off of the final layout
================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout of run R6 from the
committed files (flow of commit 6888e00, RTL of commit 9f024f3), wrote the
GDS and the hand-off views, ran the sign-off command in both modes at SS,
TT and FF, and then the project's own checks. It took 34 minutes on 8
threads and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    signoff: 10 passed, 0 failed

Antenna is not applicable because the kit has no antenna rules. The record
check compares nothing in a run that writes the figures, which went to
``runs/signoff.csv``. The sign-off DRC deck ran on 143 of the die's 713
windows and found no violation in the rules it judges; 114,703 markers lie
in the 12 rules that stock blocks break too. Run G2, the same command on
layout R4, had also passed, and only the routed-design check of the project
failed there (run record R5 and R6).

.. list-table::
   :header-rows: 1

   * - Figure
     - G3 (layout R6)
   * - setup slack, worst (ps)
     - +40.3 (``func`` at SS); ``shift`` +4,541.7
   * - hold slack at SS, TT, FF (ps)
     - +34.8, +22.6, +10.7
   * - mean clock arrival at SS, ``clk_core`` / ``clk_axi`` (ps)
     - 282.5 / 293.2
   * - clock skew, port skew, clock slew at TT (ps)
     - 37.9, 19.7, 40.6
   * - power (mW), of it SRAMs
     - 144.7, 108.3 (estimate)
   * - static IR drop VDD / VSS
     - 2.90% (20.3 mV) / 2.39% (estimate)
   * - DRC violations, LVS, router violations
     - 0, passed, 0
   * - placed standard cells, utilization
     - 85,957, 57.6% (cells, taps and SRAMs over the core)
   * - bench throughput, latency
     - 550.05 Mcells/s, 10 cycles

The project's checks in the same run read:

.. code-block:: text

    clock clk_core ss func: 20022 sinks (18 SRAM), insertion 320.2 ps, skew 57.8 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 307.5 ps, skew 4.9 ps
    count trunk-below-M6: 0 shapes, 0.000 um
    count reserved-track-shapes: 0
    count missing-padding: 0
    PASS slvt: 9.6% of 85957 standard cells are SLVT (8241), at most 28%
    PASS utilization: 57.1% in 13_eco.odb, +3.1 points from the floorplan
    scan: all 16 chains passed, 20101 flops
    sim: reset check PASS

The same ``make signoff``, without ``--record``, then ran in a fresh clone
of commit dc14954 with an empty build folder. It rebuilt the same layout
(the routed repair read the same slacks to the tenth of a picosecond), and
ended in 32 minutes with SIGNOFF PASS, 29 checks passed, the record check
among them, and the project's ten steps passed.

The clock figures of the project's check and of sign-off differ in what
they take: the check reads the latest and earliest late arrival over every
register and SRAM clock pin, while sign-off reports its own skew figure.
