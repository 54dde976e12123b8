C1: first clock tree and routing trial
======================================

The placed database of run P3 was taken through the trunk, clock tree and
routing stages for the first time. The trunk script placed 10 trunk
buffers from the clock ports at the southwest corner to 8 tap buffers (both
plane channels, the context store, the delta engine, two egress taps and
control), and named the trunk nets ``clk_core_trunk_*`` and
``clk_axi_trunk_*``. The tree builder then built the trees below the tap
nets and the 370 gated nets, with the SRAM clock pins hung on the nearest
register leaf of their tap afterwards. Setup and hold were repaired in both
modes at SS and FF, with a 15 ps hold margin.

.. list-table::
   :header-rows: 1

   * - Stage, scene
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - tree, func SS
     - -79.3
     - -14,418
     - -87.4
     - -39,757
   * - tree, func FF
     - +108.2
     - 0
     - -65.3
     - -87,502
   * - repaired, func SS
     - -65.9
     - -12,914
     - +3.8
     - 0
   * - repaired, func FF
     - +105.5
     - 0
     - -1.8
     - -3.3
   * - repaired, shift SS
     - +4,551
     - 0
     - +1.0
     - 0
   * - global route, func SS
     - -90.7
     - -21,707
     - -47.4
     - -6,963

The run failed three targets, and each needs a design change rather than
other settings:

* Insertion delay. Register clock pins see 490 to 577 ps at SS, against the
  350 ps limit. Each stage costs 40 to 55 ps. The trunk to the east taps
  takes five buffers and the tap (about 200 ps), and below the wide clock
  gates, one ICG driving up to 1,025 flops across the egress strip, the
  tree adds up to five more levels. The fix is one gate for each region and
  a shorter trunk to the east side.
* Skew. The separate tap nets are not balanced by the tree builder. The
  first tree spread from 255 to 586 ps. Padding early leaves with delay
  buffers (2,155 cells) brought ``clk_core`` to 179 ps and ``clk_axi`` to
  73 ps, still over 80 ps for ``clk_core``.
* Setup. The clock-gate enable checks lose about 290 ps, because a gate's
  clock pin arrives near 270 ps and its launching registers near 560 ps.

Global routing converged with no overflow and no antenna violation.
Detailed routing stopped at once with DRT-0073 on 5,412 SRAM pins, which
lie on no routing track, because the floorplan places the SRAMs on
site-snapped positions rather than on the routing grid. No routed database,
router DRC count or fill exists from this run.
