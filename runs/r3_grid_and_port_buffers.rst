R3 and R4: port buffers, M5 straps and the hold margin
======================================================

Run R3 took the three faults of sign-off run G1 into the flow. The detailed
placement stage buffers every input and output port ahead of repair, the M5
straps are laid at 2.048 um in place of 5.376 um, and the four unread
byte-address bits are listed under ``[[allow]]``. The whole flow ran again
from synthesis, and a partial sign-off run (``--only
structure,electrical,power,ir,slack,clocks``) on its final layout passed all
six checks but for the pending rows that stood for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 on R2
     - partial run on R3
   * - static IR drop VDD / VSS
     - 4.67% / 3.92%
     - 2.90% / 2.39%
   * - ports meeting logic without a buffer
     - 52
     - 0
   * - unread inputs not listed
     - 4
     - 0

The drop is still highest at the two state SRAMs (0.6797 V against 0.700 V
at (160.1, 111.9) um), with the template columns beside them at 2.2 to
2.8%. It meets the 3% limit of the specification with 0.1 point to spare,
so a later change to the SRAM power estimates or the grid must be checked
against it.

The extra stacks and port buffers cost the router nothing: global routing
ended with no overflow (hottest spot 139% of what detailed routing can
fill, at (161, 107) um), detailed routing and the routed repair with no
violation, and setup at SS read +14.6 ps in the router's extraction.

Run R4 is R3 with the routed repair's hold margin raised from 10 to 20 ps,
because G1 read hold at FF 7 ps below the router's extraction. It reads
setup +14.6 ps at SS and hold +39.6 ps at SS and +19.8 ps at FF in the
router's extraction, with 86,115 standard cells, 6.7% of them SLVT, and
57.2% utilization. Sign-off run G2 was made on it.
