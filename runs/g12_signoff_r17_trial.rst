G12: sign-off of the trial base R17 and its ECO M5
===================================================

G12 is ``make signoff SIGNOFF_ARGS=--record`` on the trial base R17 and the
ECO M5: commit 5c8a571 with ``flow/cts.tcl`` of commit 73a2921 checked out,
in a work tree and build folder of its own, started from the R17 stages of
the trial build (run record R15 to R17) at 8 threads. It is a trial of the
next base of release 1.2, not a release: main keeps the clock tree stage of
R14, and the records that it wrote stay in its own work tree. It took
108 minutes, and its last line reads ``signoff: 22 passed, 0 failed``.

Verdicts
--------

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS barbet_hdc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every project step of the base passed: the views and their read-back, the
bump check, the routed-design counts (0 trunk wire segments below M6, 0
shapes on reserved tracks, 0 missing padding), the clock check, SLVT
(10.1% of 80,972 cells), utilization (54.0% at the floorplan, 56.5%
routed), the floorplan check, the scan shift through the final netlist (16
chains, 20,234 flops, the longest 1,348) and the four-state reset check.
The ECO's configuration met its own goals: 0 cells added, removed, moved or
resized, and 97 nets routed again against at most 120; its frozen check
passed with V0, V7, M8, V8, M9, V9 and Pad unchanged against R17's final
DEF. The ECO's project steps passed as well: the views written from the
ECO layout and read back, the routed-design counts (0, 0, 0), the clock
check (``clk_core`` 311.0 ps and 42.0 ps at SS, as on the base), the scan
shift through the ECO's final netlist and the four-state reset check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R14 (G10)
     - R17 (G12)
     - M5 (G12)
   * - Setup slack, worst
     - +51.5 ps
     - +38.7 ps
     - +37.7 ps
   * - Hold slack at SS, TT, FF
     - +41.3, +27.3, +16.8 ps
     - +40.4, +27.3, +17.2 ps
     - +40.4, +27.3, +17.2 ps
   * - ``clk_core`` insertion and skew at SS (project check)
     - 341.0, 61.7 ps
     - 311.0, 42.0 ps
     - 311.0, 42.0 ps
   * - Clock skew, port skew, clock slew (sign-off)
     - 39.0, 23.2, 41.7 ps
     - 38.7, 22.7, 42.2 ps
     - 38.7, 22.7, 42.2 ps
   * - Power in the workload (estimate)
     - 143.4 mW, 0.18 mW in spares
     - 143.8 mW, 0.18 mW in spares
     - 143.8 mW
   * - Static IR drop (estimate)
     - 1.99%
     - 1.99%
     - 1.99%
   * - Cell area
     - 13,671.3 um2
     - 13,657.7 um2
     - the base's cells
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - 100%, 90% (18 of 20; both survivors proven equivalent by ``make prove-mutants``)

R17 keeps every release target of the base but one: its hottest
global-route area reads 120%, one point over release 1.1's 119% (run
record R15 to R17). Its workload power is 143.8 mW against the target of
143.7 mW plus the spares' 0.18 mW, a margin of 0.1 mW; the clock network
takes 10.6 mW of it, against 10.2 mW on R14, since each tap's tree built
alone has more buffers.

Not checked
-----------

No release run (``--release`` from a fresh clone) was made of this base.
The hottest global-route area was not worked on.
