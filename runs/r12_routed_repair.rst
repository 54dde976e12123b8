R12: routed repair on sign-off's extraction
===========================================

The routed repair stage reports the timing of the routed layout, repairs
setup and hold in rounds that each route again, fills the layout and reports
once more. In release 1.0 its first report read hold far below zero on every
layout, while the repair itself started near zero, and run record H1 left
the cause open. The stage log of R8 reads:

.. code-block:: text

    routed: func_ss   setup WNS     86.5 TNS        0.0  hold WNS    -58.7 TNS   -38737.1
    routed: func_ff   setup WNS    285.0 TNS        0.0  hold WNS    -57.5 TNS   -42020.5
    eco: func_ss   setup WNS     19.9 TNS        0.0  hold WNS     41.9 TNS        0.0
    eco: func_ff   setup WNS    194.1 TNS        0.0  hold WNS     20.0 TNS        0.0

Three faults
------------

The timer saw no wires in the first report. The stage extracted the routed
wires with the router's own extractor, but as the stage called it the result
does not reach the timer: the router's log says that the timer sees no wires
until the extraction is written out and read back as SPEF, unless it is asked
for timing at once. Run again on R8's routed database, the annotation report
found 87,676 drivers without parasitics, and the same layout with the
extraction handed to the timer read hold at +18.9 ps at SS and +9.5 ps at
FF, which is where the repair began.

The last report described the repair's last round, not the filled layout.
After the repair the timer keeps the repair's working parasitics, from a
selective extraction in which most nets are estimated quickly (about 2% off,
5% on small nets). The plain extraction after fill never reached the timer,
so the figures of release 1.0's routed stage belong to the last round.

The port budgets were taken from a layout without wires. Each budget counts
from the register nearest the mean clock arrival, picked when the
constraints are read, and the stage read them before any wires. Timed on
R8's final layout with sign-off's SPEF, in one session:

.. list-table::
   :header-rows: 1

   * - Timer on the final layout of R8 (ps)
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - sign-off's SPEF, constraints read without wires
     - +20.5
     - +40.9
     - +32.2
     - +19.3
   * - sign-off's SPEF, constraints read again on the wires
     - +27.3
     - +33.4
     - +29.4
     - +18.6
   * - sign-off run G4
     - +32.2
     - +33.8
     - +30.5
     - +18.2

The router's own extractor also reads 7.1% more wire capacitance than the
open tool that sign-off runs, 231.8 pF against 216.4 pF on R8's routed
wires, and none of its options tried (coupling model, context depth,
coupling threshold, maximum resistance) changed that.

The fix
-------

Commit 817de49 lets the routing hook take a command that runs after each of
the router's extractions for the length of the repair, and asks the router
for an exact extraction. The router's extraction still runs first, because
the repair refuses to start without it. Commit c10bb11 gives the stage two
steps, run before the first report, after each round and before the last
report. ``extract_as_signoff`` writes a DEF of the layout, extracts it with
``flow/extract.tcl`` under OpenROAD as the hand-off views and sign-off do,
and reads the SPEF. ``read_mode_constraints`` reads each mode's constraints
again on those wires. Each extraction takes about 70 s. On R8 the first
report now reads hold at +5.2 ps at FF, the figure from which the repair
starts, and the last report is within 1.1 ps of sign-off's hold:

.. code-block:: text

    routed: func_ff   setup WNS    193.7 TNS        0.0  hold WNS      5.2 TNS        0.0
    eco: routed repair in 290 s
    eco: func_ss   setup WNS     28.8 TNS        0.0  hold WNS     44.7 TNS        0.0
    eco: func_ff   setup WNS    194.4 TNS        0.0  hold WNS     20.2 TNS        0.0

Most of release 1.0's gap to sign-off came from the second and third faults.
The router's own extraction on the same final layouts read hold at FF of
+20.3, +20.0 and +18.1 ps against +20.2, +20.0 and +20.1 ps with sign-off's.

The undone round of the second placement
----------------------------------------

On R8s2, the second placement of release 1.0, the routed repair kept its
first round and undid the second, and hold at FF ended at +10.8 ps. The
layout is crowded, so each round changes few cells, near one another, and
the hold repair runs in the round only on ends that missed. In both rounds
the router's log says that the round's hold repair left the worst end
untouched, the scan hop ``u_delta.stage4_pair[0][9]$_DFF_P_/SI`` at
10.776 ps. The 1,838 buffers of round 2 did not bring that end nearer, so
the repair undid the round and stopped. The same hold repair with the same
options, run outside the rounds, mended that end to +25.4 ps. With sign-off's
extraction every round of seed 2 went through (worst hold 8.5, 9.2, 17.7 and
20.05 ps).

As a fallback, when hold after the rounds ends more than 1 ps under the
margin, the stage runs one hold repair over every end and a second set of
rounds. A test that forced a single first round on seed 2 set it off:

.. code-block:: text

    eco: hold ends at 8.5 ps after the rounds, so every end is repaired again
    eco: routed repair in 642 s
    eco: 0 routing violations
    eco: func_ff   setup WNS    189.7 TNS        0.0  hold WNS     20.1 TNS        0.0

It ended at +20.1 ps with no routing violation and 8,143 hold buffers, against
5,183 when the rounds succeed.

Runs
----

The trials ran the new routed stage at 4 threads in build folders of their
own, from the routed databases of R8 and R8s2 of release 1.0, with the
setup margin of release 1.0 (10 ps). Sign-off is ``signoff run
signoff/barbet_hdc.toml --only slack``, and every such run passed 36 of 36
items. The router's TT figure comes from a separate session with a TT
scene, since the stage times SS and FF only.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS, router / sign-off (ps)
     - Hold SS
     - Hold TT
     - Hold FF
     - Hold buffers added by the routed repair
   * - R8, release 1.0 (G4)
     - +19.9 / +32.2
     - +41.9 / +33.8
     - not read / +30.5
     - +20.0 / +18.2
     - 6,616
   * - R12, R8 with the new stage
     - +28.8 / +32.4
     - +44.7 / +43.6
     - +30.9 / +30.9
     - +20.2 / +20.1
     - 7,281
   * - R8s2 with the new stage
     - +15.5 / +14.8
     - +38.7 / +38.7
     - +26.7 / +26.7
     - +20.1 / +20.0
     - 5,183
   * - R8s2, hold pass before the rounds (dropped)
     - +24.0 / +25.1
     - +46.4 / +46.4
     - +30.7 / +30.7
     - +20.0 / +20.0
     - 8,125
   * - R8 at a 17 ps hold margin (dropped)
     - +27.3 / +32.5
     - +34.7 / +35.4
     - +28.4 / +28.4
     - +17.0 / +17.0
     - 4,086

Hold now differs from sign-off by at most 1.1 ps at SS and 0.1 ps at TT and
FF. The router reads setup between 0.7 ps above and 5.2 ps below sign-off.
With the 10 ps setup margin of the trials, seed 2 read setup of only
+14.8 ps at sign-off. The stage now keeps 30 ps of setup, the margin of
release 1.0 at sign-off, because the repair can read setup a few ps above or
below sign-off.

The hold margin
---------------

The hold margin stays at 20 ps. At FF alone about 16 ps would do now that the
router reads hold as sign-off does. The stage times no TT scene, though, and
on seed 2 the hold at TT was only 6.6 ps above FF, so a 17 ps margin would put
seed 2 near +23.7 ps at TT, under the +25 ps that release 1.1 keeps (an
extrapolation, not run). On R8 the 17 ps margin saved 3,195 hold buffers and
read +17.0 ps at FF and +28.4 ps at TT. A lower margin needs a TT scene in the
flow.

What failed
-----------

A first version of the fallback ran the hold repair over every end before
the rounds, every time. It cost R8 3,000 more buffers (10,292 against 7,281)
and was dropped. Delay cells in the routed repair were tried with run R10 and
dropped. The 17 ps hold margin was dropped as above.

Not checked
-----------

Only sign-off's slack check ran on these layouts. The 17 ps margin was not
run on seed 2, and the seed-2 figure at TT under it is an extrapolation. The
30 ps setup margin was not run on these trials. The routed repair stage now
takes 5 to 11 min instead of about 1 min, mostly in the extractions. The
integrated layout of release 1.1 is recorded in its own record (R13), which
will be written later.
