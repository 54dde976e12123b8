G11: release run of 1.2
=======================

Release 1.2 is commit 10f4424. A fresh clone of it, with no build folder,
ran ``make signoff SIGNOFF_ARGS=--release``: the whole base flow from
synthesis to GDS and the hand-off views, the sign-off command on the block's
configuration with its release bars (nothing may be open), the project's
checks of the base, then the ECO from the patched RTL to its final layout,
the sign-off command on the ECO's configuration with the same bars, the
ECO's views with their read-back and the project's checks of the ECO. It
took 109.6 minutes on 8 threads, its first quarter of an hour beside a run of CI,
and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS barbet_hdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 22 passed, 0 failed

The flow rebuilt the layouts of run G10 exactly: the base's final DEF and
netlist, and the ECO's, equal those that G10 signed off, byte for byte. The
GDS files differ in their header's date alone. The record checks passed
against the figures of G10 in ``runs/signoff.csv``:

.. code-block:: text

    figures: bench_window_start_ns=1091.3 bench_window_end_ns=4727.3 bench_mcells_per_s=550.05 bench_latency_cycles=10 synth_cells=63600 die_area_um2=68482 core_area_um2=67342 cell_area_um2=13671 wire_length_um=1.1934e+06 power_mw=143.37 period_ns=0.909 setup_slack_ns=0.051547 hold_slack_ns=0.016804 timed_endpoints=1.1378e+05 exceptions=1 excepted_endpoints=0
    figures: bench_window_start_ns=1091.3 bench_window_end_ns=4727.3 bench_mcells_per_s=550.05 bench_latency_cycles=10 synth_cells=63814 die_area_um2=68482 core_area_um2=67342 cell_area_um2=13671 wire_length_um=1.1946e+06 power_mw=143.39 period_ns=0.909 setup_slack_ns=0.027117 hold_slack_ns=0.016688 timed_endpoints=1.1378e+05 exceptions=1 excepted_endpoints=0

The project's checks in the same run read:

.. code-block:: text

    PASS bumps: signoff/barbet_hdc.bumps.toml holds the points of 4_pdn.def
    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count reserved-track-shapes: 0
    count missing-padding: 0
    PASS insertion-clk_core: insertion 341.0 ps against 350 ps
    PASS skew-clk_core: skew 61.7 ps against 80 ps
    PASS slvt: 10.2% of 81006 standard cells are SLVT (8251), at most 28%
    PASS utilization: 56.5% in 14_eco.odb, +2.5 points from the floorplan, 57.0% with taps, reported without a limit
    scan: all 16 chains passed, 20234 flops
    sim: reset check PASS

The ECO's read-back, routed-design counts, clock check, scan shift and
reset check gave the same lines on the ECO layout and the patched RTL.

No item stood in ``signoff/pending``. Antenna is not applicable because the
kit has no antenna rules; the block's configuration freezes nothing, neither
configuration lists a rebuilt view or a fault, and the block is one level.
The targets of release 1.2 that were missed, and what was not run, are
listed in the release notes.
