R15 to R17: the clock taps' balance, and the ECO on R17
=======================================================

Release 1.2 asks ``clk_core`` for at most 330 ps of insertion delay and
60 ps of skew at SS by the project's clock check (``make check-clocks``).
The base layout R14 reads 341.0 and 61.7 ps. R15 to R17 are the second and
third attempts at the target, each the flow at 8 threads from synthesis:
R15 and R16 on working changes of ``flow/cts.tcl`` in a build folder of
their own, R17 on commit 73a2921, in ``build/flow``, where its routed DEF came
out byte for byte as in the trial build. None of them was signed off.

Cause
-----

Timed on the routed and extracted tree of R14 at SS (a session that reads
the SS views, extracts with the kit's rules and reads ``func.sdc``), the
taps' median registers did not meet: the two plane taps came 11 to 21 ps
after the north egress tap, to which the clock tree stage had delayed them.

.. list-table::
   :header-rows: 1

   * - Tap
     - R14 median, latest (ps)
     - R16 median, latest (ps)
     - R17 median, latest (ps)
   * - plane_west
     - 327.8, 341.0
     - 313.8, 328.5
     - 297.0, 310.7
   * - plane_east
     - 317.3, 329.5
     - 317.5, 330.1
     - 296.3, 302.1
   * - context
     - 312.3, 320.0
     - 312.1, 319.2
     - 287.0, 295.5
   * - control
     - 311.6, 317.4
     - 314.3, 320.0
     - 301.6, 311.0
   * - delta
     - 317.3, 329.9
     - 317.0, 328.2
     - 285.9, 296.5
   * - egress_south
     - 301.4, 308.2
     - 302.0, 308.6
     - 286.9, 292.8
   * - egress_north
     - 306.4, 312.4
     - 306.0, 312.6
     - 287.4, 292.7

The stage balanced the taps on the router's default estimate, which takes
no ``set_wire_rc -clock`` values: on the same tree no arrival moved when
they changed. Against the extraction, that estimate put the tap inputs 22 to
46 ps late, the far egress taps latest. With the OpenROAD model and the
values of M6 and M7, on which the trunks are routed, the tap inputs came 9
to 15 ps late and the tap medians 12 to 17 ps late, within 5 ps of one
another.

Attempts
--------

R15 estimated the clock wires with M6 and M7 values, through a hook of the
layout tool, but the stage took a new target each round: a tap that came
out late raised the target, and the taps ratcheted from 323 to 344 ps. R16
holds the target, the latest median before any delay, and adds a buffer to
a tap while it lies more than half a buffer's delay short of it.

R16 left the north egress tree as the target, and that tree, built in one
call with the others, was 18 ps slower than when it is built alone:

.. code-block:: text

    built with every tap:  egress_north  A 175.7 tree 147.5
    built alone:           egress_north  A 175.7 tree 129.6

R17 builds each tap's tree in a call of its own, and the target at
placement fell from 323.1 to 305.3 ps, with 14 delay buffers in place of
22.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk_core`` insertion, skew at SS
     - Router: setup SS, hold FF (ps)
   * - R14
     - trees in one call, default estimate, target taken each round
     - 341.0, 61.7 ps
     - +49.9, +17.1
   * - R15
     - M6 and M7 estimate
     - 345.3, 46.3 ps
     - +42.0, +17.1
   * - R16
     - and a target held through the rounds
     - 330.1, 48.1 ps
     - +34.7, +18.3
   * - R17
     - and each tap's tree built alone
     - 311.0, 42.0 ps
     - +37.6, +17.2

On R17 the project's clock check reads, in both modes:

.. code-block:: text

    clock clk_core ss func: 20155 sinks (18 SRAM), insertion 311.0 ps at g_plane[3].u_plane_rx.g_row[0].g_slot[1].beat_value[2]$_DFF_P_/CLK, earliest 268.9 ps at g_plane[1].u_plane_rx.u_buffer_high.u_macro/clk, skew 42.0 ps
    clock clk_axi ss func: 115 sinks (0 SRAM), insertion 294.8 ps at u_axi_slave.request_wdata[28]$_DFFE_PP_/CLK, earliest 287.0 ps at u_axi_slave.write_address[12]$_DFFE_PP_/CLK, skew 7.8 ps

R17 routed with no violation and no antenna violation; ``make
check-routed`` passed (0 trunk wire segments below M6, 3 stack joints of
0.141 um in all, 0 shapes on reserved tracks, 0 missing padding), and
``make report-cells`` read 79,086 standard cells of the design, 1,886 spare
cells and 4,800 hold buffers. Its hottest global-route area is 120%, one
point over release 1.1's 119%:

.. code-block:: text

    congestion: router: Tightest area (223.4, 68.4) (225.7, 70.7) um: 120% of what detailed routing can fill; 7.4% of the die is above 100%.

Its second placement (R17s2, ``FLOW_PLACE_SEED=2``, at 4 threads) routed
with no violation, passed ``make check-routed`` and ended its routed repair
at the hold it aims at (+17.0 ps at FF, +36.7 ps of setup at SS), with
79,919 standard cells of the design and 5,812 hold buffers.

The ECO on R17
--------------

The counter freeze patch found on R17's routed netlist has the size of M3's
(39 cells, 37 moved pins), but it did not close:

* M4a: the binding stopped, since cells bound earlier held every NOR2x1
  spare within 25 um of one gate (``no free NOR2x1 spare within 25 um of the
  box (151.1, 124.3) to (152.1, 127.3) round the pins of cell eco_g4``). A
  cell in that case now takes the spare of a bound cell of its kind that can
  move to another free spare within its own reach (commit 86b3d2c).
* M4b: the timing stage then stopped on two pins over 227 ps. One of the
  freeze's NOR2 gates joined the event of ``u_assemble.count_cells_out`` on a
  copy driven by an INVx1 whose only load the patch moves, 54 um away (244
  and 250 ps), and the counter path behind it read -65.6 ps of setup at SS.
* M4c: with such copies left out, the gate joined the register's own QN,
  and four pins read over 227 ps, the register's QN among them.

The binding joined a base signal at the copy nearest to the spare without
weighing its driver, and on M4b all 32 setup misses started at the freeze
flop and ended at ``u_csr.counter[0]``, through a gate placed 50 um from the
counter's buffer, where one spare BUFx2 drove both loads (25.4 fF, 203 ps).
R17's clock also takes about 40 ps from that path: it launches on the
context tap and is captured on the delta tap. Three rules of the binding
followed, each needed in turn on R17:

* A base input joins the nearest copy while that copy's net, with the new
  pins and wire, stays within ``ECO_LOAD_SHARE`` of its driver's figure
  (masters other than the spares' read from the kit's SS table at a 40 ps
  input). Otherwise it joins the nearest copy that can take the load within
  ``ECO_REACH`` more wire, or a free spare BUFx2 drives it; with none, the
  stage stops and names the pin.
* Among spares within 1 um of the least weighted wire, a cell beyond reach
  of its load of least setup slack takes the spare nearest that load.
* The buffers beside a driver are split into more parts while any part
  would carry more than a buffer's share.

.. list-table::
   :header-rows: 1

   * - Binding
     - Pins over 227 ps
     - Setup, func at SS
   * - M4b
     - 2 (243.6, 250.0 ps)
     - -65.6 ps, 32 ends at ``counter[0]``
   * - with the load check
     - 0
     - -58.3 ps, 30 ends at ``counter[0]``
   * - and the tie towards the critical load, exact ties only
     - 0
     - -0.3 ps, 1 end at ``counter[12][8]``
   * - and ties within 1 um
     - 1 (233.8 ps)
     - +36.0 ps
   * - and the split by load (M5)
     - 0
     - +36.1 ps

M5 is the ECO with all three rules, at 4 threads on R17, in an ECO folder of
its own:

.. code-block:: text

    eco: eco_b14 BUFx2 on spare_full048_buf joins _018997_ (g_plane\[3\].u_plane_rx.framing_error$_SDFF_PP0_ (SDFHx3), 17.0 fF of 27.9), 11.6 fF to eco_g35/B, not _018997_ (... 28.0 fF of 27.9) 138.8 um away
    eco: eco_bind holds the 53 used spares and 171 pins as patched
    eco: 94 changed nets, 0 of them across an SRAM
    eco: wire of the changed nets: M2 362.6 um, M3 517.4 um, M4 586.4 um, M5 343.7 um
    eco: 0 routing violations in the whole layout
    eco: no pin over the transition limit of 227 ps
    eco_time_0: func_ss   setup WNS     36.1 TNS        0.0  hold WNS     40.4 TNS        0.0
    eco_time_0: func_ff   setup WNS    202.0 TNS        0.0  hold WNS     17.2 TNS        0.0
    unchanged: V7 M8 V8 M9 V9

Its worst setup path is a base path (``rst_core_n`` to a plane's
``write_slot``, +36.1 ps against the base's +37.6 ps), and the worst slack
at a pin that the patch connects is +53.8 ps. The rules do not act on R14:
the ECO of release 1.2 (M3) came out with the same final DEF and netlist,
and ``make test-eco-layout`` failed every check on its bad input. The load
check stops, as it should, on a trial patch that joins a register's QN at
the west edge from a gate 290 um east.

The margins of the rules are thin. One join was refused at 28.0 fF against
a share of 27.9 fF although that net read 197 ps on M4b, the estimates ran
0.8 to 1.5 times below the extraction, and without the move of one
inverter within its cluster the freeze inverter would have taken another
spare, 0.1 um farther, and ``counter[12]`` would read -0.3 ps.

Because the ECO did not close on R17 until after the base had been
returned, the clock tree stage of release 1.2 stays R14's (commit 9b7a519),
and ``make signoff`` builds the layouts of release 1.2. R17 and M5 are
rebuilt from the commit that adds the three rules with ``flow/cts.tcl`` of
commit 73a2921 checked out. Commit 3c70210 later took that clock tree stage back on main,
and R17 and M5 became the base and the ECO of release 1.2 (sign-off run
G13).

Not checked
-----------

R15 to R17 and M5 were judged by the router's figures, the ECO's timing
stage and the project's clock check; no sign-off run read them, and their power, drop and SLVT share were
not read. The clock trees were compared on one placement draw.
