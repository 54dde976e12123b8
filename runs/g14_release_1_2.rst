G14: release run of 1.2
=======================

Release 1.2 is commit 91bbb74. A fresh clone of it, with no build folder,
ran ``make signoff SIGNOFF_ARGS=--release``: the whole base flow from
synthesis to GDS and the hand-off views, the sign-off command on the block's
configuration with its release bars (nothing may be open), the project's
checks of the base, then the ECO from the patched RTL to its final layout,
the sign-off command on the ECO's configuration with the same bars, the
ECO's views with their read-back and the project's checks of the ECO. It
took 134.7 minutes on 8 threads, its first quarter of an hour beside a run
of CI, and did not pass in one go:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the ECO's verdict is not SIGNOFF PASS, report in build/signoff_eco/report.json
    signoff: 20 passed, 2 failed: eco-signoff-run eco-readback

The machine's disk filled while the ECO's sign-off command wrote the GDS
windows of its DRC step, with the build folders of other runs on it. The
command stopped with a traceback and gave no verdict:

.. code-block:: text

    RuntimeError: Write error on file: .../build/signoff_eco/drc//window5.gds (errno=28), writing layer 30/0, writing cell 'barbet_hdc' in Cell.write
    OSError: [Errno 28] No space left on device

The ECO's read-back then failed for want of that report (``cannot read
build/signoff_eco/report.json``). After space was freed, the ECO's
sign-off command was run again in the same clone on the same layout, with
the same bars and a folder of its own, in 36.5 minutes:

.. code-block:: text

    signoff run signoff/barbet_hdc_eco.toml --out build/signoff_eco_rerun --release
    SIGNOFF PASS barbet_hdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco-readback ECO_SIGNOFF_DIR=build/signoff_eco_rerun`` then compared
the read-back of the ECO's views, which the release run had made, with that
report:

.. code-block:: text

    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners

The flow rebuilt the layouts of run G13 exactly: the base's final DEF and
netlist, and the ECO's, equal those that G13 signed off, byte for byte. The
record checks passed against the figures of G13 in ``runs/signoff.csv``:

.. code-block:: text

    figures: bench_window_start_ns=1091.3 bench_window_end_ns=4727.3 bench_mcells_per_s=550.05 bench_latency_cycles=10 synth_cells=63600 die_area_um2=68482 core_area_um2=67342 cell_area_um2=13658 wire_length_um=1.1938e+06 power_mw=143.78 period_ns=0.909 setup_slack_ns=0.038655 hold_slack_ns=0.017163 timed_endpoints=1.1378e+05 exceptions=1 excepted_endpoints=0
    figures: bench_window_start_ns=1091.3 bench_window_end_ns=4727.3 bench_mcells_per_s=550.05 bench_latency_cycles=10 synth_cells=63814 die_area_um2=68482 core_area_um2=67342 cell_area_um2=13658 wire_length_um=1.195e+06 power_mw=143.79 period_ns=0.909 setup_slack_ns=0.037651 hold_slack_ns=0.017163 timed_endpoints=1.1378e+05 exceptions=1 excepted_endpoints=0

The project's checks of the base in the same run read:

.. code-block:: text

    PASS bumps: signoff/barbet_hdc.bumps.toml holds the points of 4_pdn.def
    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count reserved-track-shapes: 0
    count missing-padding: 0
    PASS insertion-clk_core: insertion 311.0 ps against 350 ps
    PASS skew-clk_core: skew 42.0 ps against 80 ps
    PASS slvt: 10.1% of 80972 standard cells are SLVT (8205), at most 28%
    PASS utilization: 56.5% in 14_eco.odb, +2.5 points from the floorplan, 57.0% with taps, reported without a limit
    scan: all 16 chains passed, 20234 flops
    sim: reset check PASS

The ECO's views, routed-design counts, clock check, scan shift and reset
check passed in the same run, with the same lines on the ECO layout and the
patched RTL.

No item stood in ``signoff/pending``. Antenna is not applicable because the
kit has no antenna rules; the block's configuration freezes nothing, neither
configuration lists a rebuilt view or a fault, and the block is one level.

Open
----

Release 1.2's release run passed in two parts, the second a rerun of the
ECO's sign-off command in the same clone, and not as one ``make signoff``.
A run in one go from a fresh clone of 91bbb74 is still to be made. The
target of release 1.2 that was missed (the hottest global-route area), and
what was not run, are listed in the release notes.
