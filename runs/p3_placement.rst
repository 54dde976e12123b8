P3: placement of the committed RTL
==================================

Commit 050986e (EDITS = 4) went through the flow to detailed placement:
63,447 cells from synthesis, 70,086 placed after the scan swap, taps and
repair, on a die of 305.5 by 224.1 um (aspect ratio 1.36). Utilization is
54.0% in the floorplan and 54.8% after placement. The SLVT share is 6.1% of
the standard cells. The floorplan check passed all eleven items.

.. image:: p3_placed.png

Setup at SS meets with +44.1 ps (TNS 0), with scan flops, clock gates, the
derates and the uncertainty in and ideal clocks. Hold with ideal clocks
reads +0.2 ps. The worst paths are the 32-bit counter increments and the
fanout of ``rst_core_n``:

.. code-block:: text

    slack_ps  cells  logic  startpoint -> endpoint
        44.1     27     24  u_csr.counter[11][0]$_SDFFE_PP0P_/QN -> u_csr.counter[11][31]$_SDFFE_PP0P_/D
        45.2     14      4  rst_core_n -> u_csr.counter[12][12]$_SDFFE_PP0P_/D
        45.2     13      2  rst_core_n -> u_resync.since_accept[7]$_SDFFE_PP1P_/D
        47.5     15      5  rst_core_n -> u_ctx_store.in_sync[192]$_SDFFE_PP0P_/D
        49.7     19     17  u_delta.stage2_operand[1][3]$_DFF_P_/QN -> u_delta.stage3_all_zero_case$_DFF_P_/D

Global routing ended with no overflow, 20.2% of the routing resources used.
The tightest spot, at (162, 87) um in the corridor between the template
rows, reaches 119% of what detailed routing can fill, and 4.7% of the die
lies above 100%. The plane channels and the corridor's west end are the
other warm areas.

.. image:: p3_congestion.png

.. image:: p3_density.png

Not run: clock tree, routing, sign-off timing with extracted parasitics.
The reset fanout from ``rst_core_n`` to about 20,000 flops has only tens of
picoseconds to spare and is a risk once the clock tree adds latency.
