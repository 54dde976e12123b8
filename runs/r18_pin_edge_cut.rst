R18: an M6 capacity cut over the SRAM pin edges
================================================

Release 1.2 asks that the hottest global-route area of the base be no worse
than release 1.1's 119%, by ``make report-congestion``. R17 reads 120%. R18
and R18b are the flow at 8 threads on commit dad46c9 (R18; R18b with the
cut set to 15%), in ``build/flow``, from stage 12_scan_order of R17, which
came out byte for byte as R17's. Neither was signed off; ``signoff run
--only timing`` was run on R18.

Cause
-----

``make report-congestion`` prints the router's tightest area of 2.3 um
square. On R17 it lies inside the lower bank's fourth template SRAM, within
2.3 um of its west pin edge; on R14 it lay inside a plane buffer within
2.3 um of its east pin edge. In both, M2 to M4 are the macro's, and the
area's M5 to M7 carry:

* the 128 read-data nets of that SRAM, from pins along its west edge up to
  the read multiplexer north of it, on M5 and M7 just inside the edge;
* its write-data nets into the pins at the area's height;
* 25 other nets, most of them on M6 only, that cross the macro from the
  lane channel to the logic east of it (x 242 to 253 um), and a few long
  nets from the corridor.

In the GCell map of R17, M6 there is 8 of 9 tracks full, M5 9 to 11 of 12
and M7 7 to 8 of 9. The router's figure counts what detailed routing can
fill, which the map's track counts do not give; its value was therefore
judged directly, in sessions that load stage 12_scan_order, route it
globally as ``make report-congestion`` does, and change one rule at a time.

Trials at global route
----------------------

Each row is one such session on R17's clocked layout, with a region
adjustment in a strip inside the pin edge of each SRAM (the edge that holds
most of its signal pins).

.. list-table::
   :header-rows: 1

   * - Layers cut
     - Strip, cut
     - SRAMs
     - Tightest area
     - Die above 100%
   * - none (R17)
     - none
     - none
     - 120%
     - 7.4%
   * - M5, M7
     - 3 um, 30%
     - all 18
     - 120%
     - 6.9%
   * - M5, M7
     - 5 um, 20%
     - all 18
     - 122%
     - 7.0%
   * - M5, M6, M7
     - 2, 3, 4 um, 30%
     - all 18
     - 117%, 118%, 116%
     - 3.8%, 3.7%, 3.7%
   * - M6
     - 3 um, 30%
     - all 18
     - 116%
     - 4.2%
   * - M6
     - 3 um, 15%
     - all 18
     - 117%
     - 4.5%
   * - M6
     - 2 um, 30%
     - all 18
     - 117%
     - 4.2%
   * - M6
     - 3 um, 30%
     - template and state SRAMs
     - 119%
     - 5.5%
   * - M6
     - 3 um, 30%
     - template SRAMs
     - 120%
     - 5.6%

The M6 cut is what lowers the figure; the plane buffers need it as well as
the template SRAMs. On R14's clocked layout the M6 cut of 30% in 3 um gave
116% (4.0% above 100%).

Fix tried
---------

Commit dad46c9 adds ``flow/route_rules.tcl``, which cuts 30% of the M6
capacity in a 3 um strip inside each SRAM's pin edge, and sources it before
every global route of the routing stage, the routed repair, the ECO's route
and the congestion reports. It adds no track, blockage or shape.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R17
     - R18 (30%)
     - R18b (15%)
   * - Tightest global-route area
     - 120%
     - 116%
     - 117%
   * - Setup at the global route, SS (router)
     - -22.9 ps
     - +4.1 ps
     - -3.6 ps
   * - Hold at FF after detailed routing (router)
     - -2.3 ps
     - +10.4 ps
     - +6.3 ps
   * - Buffers of the routed repair
     - 110
     - 1,320
     - 1,382
   * - Setup after the routed repair (router; sign-off)
     - +37.6 ps; +38.7 ps (G12)
     - +30.9 ps; +39.5 ps (``--only timing``)
     - +32.0 ps; not run
   * - Hold at FF after the routed repair (router)
     - +17.2 ps
     - +18.3 ps
     - +18.2 ps
   * - ``clk_core`` insertion and skew at SS (project check)
     - 311.0, 42.0 ps
     - 313.3, 46.6 ps
     - not run
   * - Hold buffers (``make report-cells``)
     - 4,800
     - 6,083
     - 6,073
   * - Standard cells of the design
     - 79,086
     - 80,261
     - 80,298

The cut meets the congestion target but misses two others: at most 6,000
hold buffers and at most 80,174 standard cells of the design. The extra
buffers are spread over every kind of hold end (R17 against R18: scan
inputs 1,061 and 1,631, SRAM inputs 2,261 and 2,539, flop data 860 and
1,169, other logic 618 and 744), not only at the SRAMs, so the cut acts
through the routes of the whole layout, the clock tree's with them
(``clk_core`` skew 42.0 to 46.6 ps), and not only at the pin edges. Why the
global routes' hold estimates lie further from the detailed routes' with
the cut was not found.

Commit ef2e6ab takes the cut out again. The base of release 1.2 keeps
R17's routing, and its 120% stands as a missed target, with this attempt
and its cost.

Not checked
-----------

R18 was not signed off in full, R18b not at all, and neither had an ECO
built on it. The cut was not tried together with a change of the hold
padding on the global routes. Only the router's tightest area and the
die's share above 100% were read; the router does not print its figure for
other areas.
