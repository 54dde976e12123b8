G17: release run of release 1.2
===============================

Release 1.2 is commit f8255bf (base R19, ECO M6, sign-off run G16). A fresh
clone of it with no build folder ran ``make signoff SIGNOFF_ARGS=--release``:
the whole base flow from synthesis to GDS and the hand-off views, the
sign-off command on the block's configuration with its release bars
(nothing may be open), the project's checks of the base, then the ECO from
the patched RTL to its final layout, the sign-off command on the ECO's
configuration with the same bars, the ECO's views with their read-back and
the project's checks of the ECO. It took 112 minutes on 8 threads, its
first half hour beside checks of G16's build and a run of CI, and passed
in one go:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS barbet_hdc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 22 passed, 0 failed

The flow rebuilt the layouts of run G16 exactly: the base's final DEF and
netlist, and the ECO's, equal those that G16 signed off, byte for byte
(base DEF sha256 8c5ede2e..., ECO DEF c2130286...). The record checks
passed against the figures of G16 in ``runs/signoff.csv``:

.. code-block:: text

    figures: ... power_mw=143.49 period_ns=0.909 setup_slack_ns=0.031656 hold_slack_ns=0.017118 ...
    figures: ... power_mw=143.51 period_ns=0.909 setup_slack_ns=0.031697 hold_slack_ns=0.017119 ...

The project's checks of the base in the same run read:

.. code-block:: text

    PASS bumps: signoff/barbet_hdc.bumps.toml holds the points of 4_pdn.def
    PASS figures: 0 worst slacks more than 5 ps from sign-off's, or missing, in 6 modes and corners
    count trunk-wire-segments: 0 segments, 0.000 um below M6
    count reserved-track-shapes: 0
    count missing-padding: 0
    PASS insertion-clk_core: insertion 313.2 ps against 350 ps
    PASS skew-clk_core: skew 46.5 ps against 80 ps
    PASS slvt: 10.1% of 80939 standard cells are SLVT (8185), at most 28%
    PASS utilization: 56.5% in 14_eco.odb, +2.5 points from the floorplan, 56.9% with taps, reported without a limit
    scan: all 16 chains passed, 20234 flops
    sim: reset check PASS

The ECO's views, routed-design counts, clock check, scan shift and reset
check passed in the same run, with the same lines on the ECO layout and the
patched RTL.

No item stood in ``signoff/pending``. Antenna is not applicable because the
kit has no antenna rules; the block's configuration freezes nothing, neither
configuration lists a rebuilt view or a fault, and the block is one level.
