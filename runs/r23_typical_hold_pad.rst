R23: a hold pad at TT in the routed repair
==========================================

Sign-off run G20 on layout R22 read hold at TT of +23.7 ps, under the
+25 ps that the block keeps there (R20: +26.5 ps). The worst path at TT ran
from the input ``plane3_last``, whose budget counts from a register of the
north egress tap, to ``g_plane[3].u_plane_rx.discard`` on the control tap.
The routed repair times SS and FF only, so hold at TT is what the padding
for FF leaves there.

A session on R22's routed database with the typical views added as scenes
of both modes, on the stage's own extraction, read hold at TT of +25.1 ps
(1.4 ps above sign-off's), and found that one end, the ``D`` pin of the
discard register, under 26 ps.

Fix
---

The routed repair stage (``flow/eco.tcl``) reads the typical cell views
ahead of the scenes, and after its repair rounds defines a TT scene for each
mode, extracts again, and lists the ends with hold at TT under 27 ps: the
block's 25 ps and 2 ps for the difference to sign-off. Each gets a delay
cell (``HB1xp67``) in front of its pin, which is placed, routed and
extracted, and the stage stops if an end is still under 26 ps. The repair
rounds themselves are those of R22, with the same results. Nothing else
changed (``make final`` at 8 threads, from the routed repair).

Result
------

.. code-block:: text

    [INFO RCX-0911] Round 2 kept: setup slack 30.603, total 0.000, hold slack 17.148, pins at or over limits 0.
    eco: 1 ends under 27 ps of hold at TT: g_plane[3].u_plane_rx.discard$_SDFFE_PP1P_/D
    eco: hold at TT in mode func 27.6 ps after the pad
    eco: hold at TT in mode shift 27.6 ps after the pad
    eco: 0 routing violations
    eco: 0 antenna violations
    eco: func_ss   setup WNS     30.6 TNS        0.0  hold WNS     39.3 TNS        0.0
    eco: func_ff   setup WNS    190.1 TNS        0.0  hold WNS     17.1 TNS        0.0

The layout is R22 with one more cell and its two nets rerouted. The
sign-off figures of R23 are those of run G21.

R23s2, the same flow from the second global placement draw (``make
FLOW_BUILD=build/seed2 FLOW_PLACE_SEED=2 eco``), padded two ends
(``u_axi_slave.request_wdata[31]`` and ``[29]``) and read hold at TT of
+29.0 ps after the pad, +30.7 ps of setup and +17.1 ps of hold at FF, with 0
routing and 0 antenna violations; the routed-design check on it read 0
trunk wire below M6 and 0 stack joints.

Not checked
-----------

R23s2 was not signed off, so its hold at TT is the stage's own timing.
