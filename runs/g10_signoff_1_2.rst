G10: sign-off of the base and the ECO of release 1.2
===================================================

``make signoff SIGNOFF_ARGS=--record`` ran on the main branch at commit
6e1ce83. It took the base layout of run R14, built again from synthesis at
8 threads by that commit (the route of the ECO's changed nets had changed
the router's hook file, which every layout stage hashes), and signed it off
with ``signoff/barbet_hdc.toml`` and the project's 12 steps. It then built
the ECO layout of run M3 on that base, proved the patch on the netlist,
signed the ECO off with ``signoff/barbet_hdc_eco.toml``, built the hand-off
views from the ECO layout, read them back against the ECO's report, shifted
through the chains of the ECO's final netlist and ran the reset check on
the patched RTL. It took 71.7 minutes and ended with:

.. code-block:: text

    SIGNOFF PASS barbet_hdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS barbet_hdc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 20 passed, 0 failed

The base's 16 figures in ``runs/signoff.csv`` came out as those of run G9,
figure for figure, and the ECO's record check wrote its first 16. A trial run
of the ECO's configuration before it (on commit f6bcfbe, with V7 to V9
frozen) passed every check but the record, which had no row yet, in 24
minutes. The ECO's routed-design counts and clock check, which ``make
signoff`` runs since commit 0070e03, were run by hand on the same ECO
layout: 0 trunk wire below M6 (one stack joint of 0.036 um), 0 shapes on
reserved tracks, 0 cells without padding, and ``clk_core`` 341.0 ps and
61.7 ps at SS, as on the base.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G9 (base, layout R14)
     - G10 base
     - G10 ECO (layout M3)
   * - setup slack, worst (ps)
     - +51.5
     - +51.5
     - +27.1 (``func`` at SS)
   * - hold slack at SS, TT, FF (ps), both modes
     - +41.3, +27.3, +16.8
     - +41.3, +27.3, +16.8
     - +41.3, +27.3, +16.7
   * - clock skew, port skew, clock slew (ps)
     - 39.0, 23.2, 41.7
     - 39.0, 23.2, 41.7
     - 39.0, 23.2, 41.7
   * - power in the workload at TT (mW)
     - 143.4
     - 143.4
     - 143.4
   * - static IR drop VDD / VSS
     - 1.99% / 1.98%
     - 1.99% / 1.98%
     - 1.99% / 1.98%
   * - cell area (um2)
     - 13,671.3
     - 13,671.3
     - 13,671.3
   * - cells added, removed, moved, resized; nets routed again
     - not judged
     - not judged
     - 0, 0, 0, 0; 93
   * - frozen layers
     - not judged
     - not judged
     - V0, V7, M8, V8, M9, V9 and Pad: 0 changes
   * - DRC violations, LVS, router violations
     - 0, passed, 0
     - 0, passed, 0
     - 0, passed, 0
   * - coverage, mutants
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 96.7%, 95%
     - 100% lines, 99.6% branches; 100%, 90% (patched bench)
   * - gate-level simulation
     - 24 runs pass
     - 24 runs pass
     - 24 runs pass, the freeze tests of the ``axi`` run among them
   * - views read back (worst difference)
     - 0.6 ps
     - 0.6 ps
     - 0.9 ps
   * - scan shift of the final netlist
     - 16 chains, 20,234 flops
     - 16 chains, 20,234 flops
     - 16 chains, 20,234 flops

The ECO's setup at SS is under the release target of +30 ps, on the
register read path of bit 0 (run record M3). The two control mutants that
survive on the patched bench are the AXI reset of ``request_write`` and
``more_occupancy == 6`` of a plane's ready flag, as on the patched bench
before the layout.

The fresh-clone release run with ``--release`` is run G11.
