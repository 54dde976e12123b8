M6: the counter freeze on R19, bound by required time
=====================================================

R19 is the base with the M6 capacity cut of run R18 and the routed
repair's hold padding on missed ends only (run record R19). ``make eco-layout`` brought the
counter freeze into it with the binding of run M5, and the timing stage
stopped: 32 ends missed setup, the worst by 103.0 ps at func_ss, from the
freeze flop to ``u_csr.counter[0][22]``. On R17 the same patch and binding
gave +36.1 ps (run M5). These runs were made in ``build/eco`` on R19, and
once on R17 in ``build/eco_r17``.

Cause
-----

The gating inverter of counter 0 (``eco_g16``) drives ``rebuffer8949/A``
and ``_104459_/B``, 87 um apart. Among the spares of equal wire, the
binding takes the one nearest the load of least base slack. The two loads
had the same slack to 0.0001 ps (401.2 ps, both on the base signal's own
path), so the choice fell to ``_104459_/B`` by a rounding. Its required time
is 150 ps later than that of ``rebuffer8949/A``, and a new signal reaches
both loads at the same time, so the slack says nothing about which load
the new gate must be near. On R17 the rounding fell the other way. On R19
the inverter went to ``spare_full076_inv1``, 51 um from ``rebuffer8949/A``, and
the tree put ``eco_b10`` between them:

.. code-block:: text

    5.00   94.53   76.13  493.86 ^ spare_full071_inv0/Y (INVx1_ASAP7_75t_R)
   16.18  129.39  101.13  594.99 ^ spare_full069_buf/Y (BUFx2_ASAP7_75t_R)
    5.11   45.88   82.58  677.57 ^ spare_full076_buf/Y (BUFx2_ASAP7_75t_R)
    1.01   32.20   28.51  706.08 v spare_full076_nor1/Y (NOR2x1_ASAP7_75t_R)
    6.74  106.69   59.53  765.61 ^ spare_full076_inv1/Y (INVx1_ASAP7_75t_R)
   24.45  195.81  130.11  895.73 ^ spare_full082_buf/Y (BUFx2_ASAP7_75t_R)
   14.45  131.83  106.50 1002.22 v rebuffer8949/Y (INVx2_ASAP7_75t_R)

Fix
---

The binding now ranks the loads of a gate by their required time, the base
arrival plus the base slack, over the paths that the patch leaves in
place. The worst base path through ``rebuffer2588/A`` went on through
``_071027_/B``, which the patch moves, and would have given that pin a
required time 175 ps too early. With the loads ranked so, the gating
inverter of counter 0 took ``spare_full089_inv1`` and the path met setup,
but the freeze inverter ``eco_g8``, placed by its input alone, then took
``spare_full076_inv0``, 35 um from the gate of counter 12, behind two
buffers of the tree, and ``_071027_/B`` missed by 29.9 ps. A gate placed by
its inputs now counts the bound gates that it drives among its loads, at
the required time estimated at their inputs, and the freeze inverter went
back to the cluster of that gate (``spare_full071_inv0``).

The estimate times each new net from the kit's SS tables of the spare,
with the load estimate, the Liberty capacitance of the pins, the wire's
resistance and the slower output of a base cell behind a slow edge. A
binding in passes that chose spares by this estimated slack was tried
first and dropped: on M5's binding the estimate read ``rebuffer8949/A`` at
+159.8 ps against +80.6 ps extracted, and the timer's own estimate on
placement wires at +182.4 ps, early by up to 100 ps on the far branches of
the freeze's tree, and the pass that it chose on R19 missed by 7.4 ps at
``_071027_/B``. The estimate now only compares spares, for the binding
again that the timing stage asks for when a pin of the patch has less than
``ECO_SETUP_TARGET`` (30 ps, the release target of the ECO layout's setup)
of setup slack.

.. list-table::
   :header-rows: 1

   * - Binding
     - Gating inverter of counter 0
     - Freeze inverter
     - Worst pin of the patch, func_ss
     - Setup WNS, func_ss
   * - M5's rules on R19
     - ``spare_full076_inv1``
     - ``spare_full071_inv0``
     - -103.0 ps (``rebuffer8949/A``)
     - -103.0 ps
   * - loads by required time, base pins only
     - ``spare_full089_inv1``
     - ``spare_full076_inv0``
     - -29.9 ps (``_071027_/B``)
     - -29.9 ps
   * - loads by required time, bound gates too
     - ``spare_full089_inv1``
     - ``spare_full071_inv0``
     - +37.1 ps (``rebuffer2592/A``)
     - +30.9 ps (a base path)
   * - the same on R17
     - ``spare_full089_inv1``
     - ``spare_full071_inv1``
     - +53.8 ps (``rebuffer2592/A``)
     - +36.1 ps

Result
------

.. code-block:: text

    eco: eco_bind holds the 53 used spares and 171 pins as patched
    eco: 94 changed nets, 0 of them across an SRAM
    eco: wire of the changed nets: M2 272.7 um, M3 421.6 um, M4 660.0 um, M5 463.2 um
    eco: 0 routing violations in the whole layout
    eco: no pin over the transition limit of 227 ps
    eco_time_0: func_ss   setup WNS     30.9 TNS        0.0  hold WNS     41.3 TNS        0.0
    eco_time_0: func_ff   setup WNS    205.3 TNS        0.0  hold WNS     17.1 TNS        0.0
    eco: no hold miss under 17 ps
    changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    unchanged: V7 M8 V8 M9 V9

``make test-eco-layout`` on R19 then ended with every one of its eight
checks failing on its bad input, as it should.

The layout uses 53 spares: the patch's 39 cells (16 NOR2x1, 15 INVx1,
3 NAND2x1, one each of AO32x1, AOI21x1, OAI21x1, XOR2x2 and SDFHx1) and
14 BUFx2. No hold repair was needed. The worst func_ss path, +30.9 ps, is
the base's own, as in the timing of the base alone. On R17 the binding is
M5's, pin for pin, with the same figures.

``signoff run signoff/barbet_hdc_eco.toml --only slack,electrical`` on
this layout passed both groups (36 and 13 items). Setup at func SS reads
+31.7 ps, on the base's path from ``plane0_data[49]``, and +37.0 ps on the
worst path from the freeze flop. Hold reads +41.0, +28.4 and +17.1 ps at
SS, TT and FF.

A binding again was tried on R19 with ``ECO_SETUP_TARGET=40`` in a scratch
folder. The first round left +37.1 ps at ``rebuffer2592/A``. The second
moved the gate of counter 6 and its inverter (``eco_g13``, ``eco_g14``) to
cluster 82 for an estimated gain of 24.9 and 7.6 ps, and measured +11.6 ps:
the tree then reached ``rebuffer2592/A`` from cluster 82 back through a
buffer in cluster 76. The third bound as the second, and the first layout
was timed again and went on, its final DEF the same as that of
``build/eco``. Run again, the flow saw the third round bind as the second
and timed the first layout without routing the third.

Not checked
-----------

No binding again was needed on R19 or R17 at the target of 30 ps, and no
round of it has yet raised the slack of a layout. The layout was signed
off in full in run G16, not in this run.
