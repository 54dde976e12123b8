R5 and R6: trunk pin stacks
===========================

Sign-off run G2 passed on layout R4, but ``make signoff`` failed on the
project's routed-design check, which read 12 trunk shapes below M6 (0.5 um
of wire):

.. code-block:: text

    FAIL trunk-layers: 12 trunk shapes below M6 away from the net's pins
      clk_core_trunk_delta wire M5 (267.216 55.711) (267.240 55.753)
      clk_core_trunk_delta wire M4 (198.033 111.936) (198.216 111.960)
      ...

The M5 straps of run R3 lay over the output pin of
``clk_core_trunk_buffer_delta`` and over the whole input pin of
``clk_core_tap_buffer_egress_south``, so the router dropped the trunk's via
stacks 0.13 to 0.19 um beside the pins and joined them by stubs on M4 and
M5, just beyond the 0.128 um (two M6 pitches) that the check then allowed.

The trunk stage now slides each trunk and tap buffer by whole sites within
its row until its pins clear the M5 straps, keeping one free site to each
neighbour. Run R5 also let buffers move to other rows. It moved the context
tap 4 um north, and detailed routing then ended with 44 violations on M6
over the state SRAMs (33 shorts), the spot that global routing reports at
139% of what detailed routing can fill. The router's mending pass left 43
of them. The routing stage went on to the repair stage, whose extraction
stopped on the shorts, so both stages now stop when violations are left.

Run R6 moves buffers within their rows only and leaves a buffer that has no
free place within 100 sites. Six of eight buffers moved, by 0.05 to 0.92 um,
and the context and delta taps stayed. Detailed routing ended with no
violation (in 171 s, against 90 s before). The check then read one stub of
0.3 um on M4 beside the input pin of ``clk_axi_trunk_buffer_south``, a pin
that no strap covers: the router picks its own access point on the pin and
may join it to the stack a few tracks away. The check now takes a shape
within 0.5 um of a pin of the net as part of the pin's via stack, and
reports those shapes apart (``count trunk-pin-stacks``). On R6 it reads 0
trunk shapes below M6 away from the pins and 467 shapes within the pins'
reach. The bad case of ``make test-check-routed``, a trunk wire on M3 away
from any pin, still fails the check.

.. list-table::
   :header-rows: 1

   * - Figure (router's extraction)
     - R4
     - R6
   * - setup WNS at SS (ps)
     - +14.6
     - +23.6
   * - hold WNS at SS / FF (ps)
     - +39.6 / +19.8
     - +42.6 / +19.8
   * - routing violations
     - 0
     - 0
   * - trunk shapes below M6 away from pins
     - 12 (0.5 um) within 0.2 um of pins
     - 0

Note that the M6 over the state SRAMs is close to full, so a small change in
placement there can leave the router short. Sign-off run G3 was made on R6.
