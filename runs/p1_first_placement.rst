P1: first placement
===================

The first full RTL (EDITS = 6) was placed on the planned floorplan: die
315.6 by 226.3 um, 54.0% utilization at the floorplan. Global routing left
no overflow, and the tightest spot, east of the east plane column, was at
121% of what detailed routing can fill.

Setup at SS missed by 673.3 ps (TNS -40,500.6 ps). The worst paths ran
from ``rst_core_n`` straight to ``axi_awready``, ``axi_wready`` and
``axi_arready``, because the AXI slave drove its readies from the two reset
ports through gates. With 900 ps of budget on each side of an 1818 ps
period, no such path can meet. The next group, about -275 ps, was in the
CSR's request and counter registers and the delta engine's second stage.
Hold missed by 5.2 ps on the new scan shift paths, which the clock tree
stage is to repair.

The readies became flops cleared by the sampled resets, and no output port
is now driven by logic from an input. The CSR's slot and table fields were
registered at decoding (run S2).
