G15: release run of R17 and M5 in one go
========================================

Run G14, the release run of commit 91bbb74 (base R17, ECO M5), passed in two
parts, since the ECO's sign-off command stopped when the machine's disk
filled. G15 is the same run made again: a fresh clone of 91bbb74 with no
build folder ran ``make signoff SIGNOFF_ARGS=--release``, with the old
build folders of other runs deleted first, and passed in one go in 130
minutes on 8 threads. Its first half hour ran beside layout runs of R19
on the same machine.

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS barbet_hdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 22 passed, 0 failed

The final DEF and netlist of the base and of the ECO equal those of runs
G13 and G14 byte for byte (base DEF sha256 d3fde4d3..., ECO DEF
ea2c07b9...), and the record checks passed against the figures of G13 in
``runs/signoff.csv``:

.. code-block:: text

    figures: ... power_mw=143.78 period_ns=0.909 setup_slack_ns=0.038655 hold_slack_ns=0.017163 ...
    figures: ... power_mw=143.79 period_ns=0.909 setup_slack_ns=0.037651 hold_slack_ns=0.017163 ...

The project's steps gave the same lines as in G14 on both layouts: the
read-back of the views within 5 ps of sign-off in six modes and corners,
0 trunk wire segments below M6, 0 reserved-track shapes and 0 missing
paddings, ``clk_core`` insertion 311.0 ps and skew 42.0 ps at SS, 10.1%
SLVT, 56.5% utilization, all 16 scan chains shifted (20,234 flops) and the
four-state reset check passed.

The mutant check of the ECO's configuration left the same two control
survivors as in G13 (numbers 104 and 109 of its draw), which the metal-only
ECO guide proves equivalent outside sign-off.
