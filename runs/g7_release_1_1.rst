G7: release run of 1.1
======================

Release 1.1 is commit f6b01fe. A fresh clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release``: the whole flow from
synthesis to GDS and the hand-off views, the sign-off command with its
release bars (nothing may be open), and the project's own checks. It took
59.7 minutes on 8 threads, the first quarter of it beside a run of CI, and
ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 12 passed, 0 failed

The flow rebuilt the layout of run R13 exactly: the final DEF and the final
netlist equal those that run G6 signed off, byte for byte. The record check
passed all 18 of its items against the figures of G6 in
``runs/signoff.csv``:

.. code-block:: text

    figures: bench_window_start_ns=1091.3 bench_window_end_ns=4727.3 bench_mcells_per_s=550.05 bench_latency_cycles=10 synth_cells=63873 die_area_um2=68482 core_area_um2=67342 cell_area_um2=13572 wire_length_um=1.1961e+06 power_mw=143.73 period_ns=0.909 setup_slack_ns=0.042924 hold_slack_ns=0.018929 timed_endpoints=1.1342e+05 exceptions=1 excepted_endpoints=0

The project's checks in the same run read:

.. code-block:: text

    PASS bumps: signoff/barbet_hdc.bumps.toml holds the points of 4_pdn.def
    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count reserved-track-shapes: 0
    count missing-padding: 0
    PASS slvt: 9.7% of 80174 standard cells are SLVT (7758), at most 28%
    PASS utilization: 56.4% in 14_eco.odb, +2.4 points from the floorplan, 56.8% with taps, reported without a limit
    scan: all 16 chains passed, 20101 flops
    sim: reset check PASS

No item stood in ``signoff/pending``. Antenna is not applicable because the
kit has no antenna rules; the configuration freezes nothing, lists no
rebuilt view and no fault, and the block is one level. The targets of
release 1.1 that were missed, and what was not run, are listed in the
release notes.
