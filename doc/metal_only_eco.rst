=================================
Barbet-HDC metal-only ECO guide
=================================

The flow of this guide runs at commit f8255bf (release 1.2), on the RTL of
commit 9f024f3 and its routed base R19, and is not part of the current
build. The layout of the current RTL carries the same spare clusters, so a
later change can be brought in the same way once the flow's makefiles are
included again and its patches are written against that RTL.

A logic change found after the base layers of release 1.2 are made is
brought into the routed layout by reconnecting its spare cells. No cell is
added, removed, moved or resized, and taps, end caps and fill stay. Only
the nets whose pins change are routed again, and every other wire, the
clock trunks, the reserved tracks and the power grid stay exactly as they
are. The spare clusters themselves are described in the Barbet-HDC
specification (Spare cells).

The change comes as a patch: the new gates, each of a spare kind, with
their inputs named by the base pins that drive them, the base load pins
that move onto new signals, and the base cells that are freed. Four make
stages apply it to the base layout, each from the checkpoint of the one
before, and each writes a database and a DEF into ``ECO_BUILD``.

.. list-table:: Stages
   :header-rows: 1
   :widths: 16 26 58

   * - Target
     - Checkpoint
     - Work
   * - ``eco-bind``
     - ``eco_bind``
     - Binds each new gate to a free spare of its kind, reconnects the
       spares and the moved pins, frees the listed cells and writes the
       nets whose pins changed (``eco_bind.changed``), those to route
       (``eco_bind.nets``) and the binding (``eco_bind.binding``).
   * - ``eco-route``
     - ``eco_route``
     - Routes the changed nets alone and lists the layers that differ from
       the base (``eco_route.layers``).
   * - ``eco-time``
     - ``eco_time``
     - Extracts and times both modes at SS and FF, and mends hold misses
       with spare buffers and delay cells, bound and routed as above.
   * - ``eco-final``
     - ``final.def``, ``final.gds``, ``final.v``
     - Checks the spares against the plan and the binding, writes the final
       DEF, netlist and GDS, and lists the changed layers
       (``final.layers``).

Each stage runs again only when one of its inputs changes (the base
layout, the patch, a script or a setting), so a change of the routing
settings starts from ``eco-route``.


Running an ECO
==============

The change starts as RTL and test patches in ``eco/``, which make applies to
copies of ``rtl/`` and ``tb/`` in ``ECO_BUILD``. ``make eco-final`` then
synthesizes the patched copy with the flow's own script and constraints,
searches a patch of the base's routed netlist towards that netlist, maps it
onto the spare kinds, writes the layout patch and runs the four stages:

.. code-block:: text

    make eco-final ECO_BUILD=build/eco

The search compares the two netlists register by register and output by
output, with the base's buffers and inverter pairs joined to their inputs.
For the changed points it substitutes base nets with new logic of the
spare kinds, each substitution proven on every point that it reaches. Nets
that feed new logic are tried first, widest cover first, and kept when they
cost at most half a cell per covered point. The points left over then take
the cheapest substitution per point among the nets near them, and a guess
that grows dearer after a counterexample goes back behind cheaper ones. A
single inverter whose loads all lie in the changed logic is moved whole, by
its input, so that its output keeps its wire.

``make eco-patch`` stops after the search and prints the patch's cells by
kind, and ``make eco-check`` proves the patch applied to the base netlist
equal to the ECO netlist and to the patched RTL. A patch written by hand is
given as ``ECO_PATCH=FILE``, and then the stages alone run.

``ECO_BASE``, by default the flow's build folder, must hold the routed
database and its DEF (``ECO_BASE_STAGE``, by default ``14_eco``), the final
netlist (``final.v``), and the ``spares.plan`` and ``spares.places`` of the
flow that made it. The settings below can be given
on the command line.

.. list-table:: Settings
   :header-rows: 1
   :widths: 24 14 62

   * - Variable
     - Default
     - Meaning
   * - ``ECO_REACH``
     - 25
     - Largest distance in um (Manhattan) from the box round a gate's pins
       to the spare that takes it, from a group's centre to its buffer, and
       from a freed cell to its tie cell.
   * - ``ECO_LOAD_SHARE``
     - 0.65
     - Share of the load at which a spare reaches the transition limit that
       a new net may take before it is buffered.
   * - ``ECO_TREE_REACH``
     - 50
     - Reach of a buffer of the tree when none is free within
       ``ECO_REACH``.
   * - ``ECO_FANOUT_SPAN``
     - 60
     - Span of pins in um beyond which a gate of more than three loads is
       placed by its inputs.
   * - ``ECO_ROUTE_LAYERS``
     - M2-M5
     - Layers of the changed nets. M1 and V1 serve only to reach pins.
   * - ``ECO_CROSS_LAYERS``
     - M2-M7
     - Layers of a changed net that must cross an SRAM.
   * - ``ECO_DETOUR``
     - 20
     - Way round an SRAM in um above which a net must cross it.
   * - ``ECO_FROZEN_LAYERS``
     - V7 M8 V8 M9
     - Layers that the ECO may not change.
   * - ``ECO_HOLD_MARGIN``
     - 17
     - Hold slack in ps below which a spare is put in front of an end.
   * - ``ECO_SETUP_MARGIN``
     - 0
     - Setup slack in ps below which the flow stops.
   * - ``ECO_HOLD_ROUNDS``
     - 3
     - Rounds of hold repair before the flow stops.
   * - ``ECO_SETUP_TARGET``
     - 30
     - Setup slack in ps at a pin of the patch below which the patch is
       bound again by the measured slack.
   * - ``ECO_REBIND_ROUNDS``
     - 2
     - Rounds of binding again, after which the best layout goes on.

The hold margin is that of the flow's routed repair, so that a patched
end keeps the margin that every other end of the base has.

``make test-eco-layout`` runs each check of the stages on a bad input and
fails unless every one of them stops the stage.


Patch format
============

A patch is a text file of Tcl lists, one a line. Blank lines and lines that
begin with ``#`` are skipped. Instance names may be given with or without
the backslashes that the DEF puts before brackets.

.. list-table:: Patch lines
   :header-rows: 1
   :widths: 42 58

   * - Line
     - Meaning
   * - ``cell NAME KIND {PIN SIGNAL ...}``
     - A new gate of a spare kind, with the signal of each input that it
       uses. Inputs left out stay tied low. Its output drives a new net
       named ``NAME``.
   * - ``move INST/PIN SIGNAL``
     - A base load pin moves onto the signal. ``port:NAME`` moves an output
       port.
   * - ``free INST``
     - A base gate, whose loads have all moved, is freed.

A signal is ``pin:INST/PIN``, the output pin of a base cell, ``port:NAME``,
an input port, or ``cell:NAME/PIN``, the output of a new gate of the patch.
The kinds are the spare masters without their library suffix:
``INVx1``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO32x1``,
``XOR2x2``, ``BUFx2``, ``HB1xp67`` and ``SDFHx1``. A new register takes a
spare ``SDFHx1``, of which only ``D`` is given. It keeps its clock from a
leaf of the ``clk_core`` tree, its scan enable and its place on the chain,
and its output is ``QN``, the chain's next hop, so the register holds the
complement of its data. No spare ties an input high, so a function that
needs a high input takes the gate of the other polarity.

.. code-block:: text

    # Register the AND of two flop outputs
    cell eco_and_n NAND2x1 {A pin:u_assemble.row1[0]$_DFF_P_/QN B pin:g_plane[2].u_plane_rx.g_row[1].g_slot[1].beat_value[7]$_DFF_P_/QN}
    cell eco_and_q SDFHx1 {D cell:eco_and_n/Y}

    # Move an inverter onto a spare and free the base cell
    cell eco_invert INVx1 {A pin:u_delta.stage1_template[209]$_DFF_P_/QN}
    move rebuffer4642/A cell:eco_invert/Y
    free _070763_


Binding
=======

The gates are bound one at a time on the base timed with estimated wires.
A gate that drives pins of the layout goes first, then one joined to gates
already bound, then one known only by its inputs, and among equals the one
with the least setup slack at its base pins. Each takes the free spare of
its kind, within the reach of the box round its known pins, that needs the
least wire to them. A wire between pins on both sides of an SRAM counts the
way round it, and the wire that a gate drives counts three times, because
a small spare drives it and a base cell of the usual drive the wire in
front. A gate of more than three loads whose pins span more than
``ECO_FANOUT_SPAN`` is placed by its inputs alone, and its loads are
reached through buffers. Where gates bound earlier hold every spare of a
kind within a gate's reach, the gate takes the spare of one of them that
can move to another free spare within its own reach, the move that adds the
least wire to that gate (run M4a).

Among spares within 1 um of the least wire, a gate that lies beyond reach
of its load of earliest required time takes the spare nearest that load.
A base load's required time is its arrival plus its slack in the base, over
the paths that the patch leaves in place, and a bound gate that the gate
drives counts at the required time estimated at its inputs (see Timing), so
that a gate placed by its inputs leans towards its tightest load as well.
The required time, not the slack, ranks the loads, because a new signal
reaches every load of a gate at the same time, while the base slack belongs
to the base signal's own arrival (run M6: two loads of the gating inverter
of counter 0 had the same base slack to 0.0001 ps, and required times
150 ps apart, and the gate went to the later one).

A base signal may be joined on any net that carries it through buffers and
inverter pairs, at the pin nearest the gate, unless the chain passes a cell
that the patch frees or whose pins it moves. The copy must take the new
pins and wire within ``ECO_LOAD_SHARE`` of its driver's figure, read from
the kit's SS table as for the spares. Otherwise the nearest copy that can
take them within ``ECO_REACH`` more wire is joined, or a free spare
``BUFx2`` beside a copy drives the pin, and with neither the stage stops
and names the pin. A freed cell's output is left open and its inputs are
tied low by the tie cell of the nearest cluster that the ECO does not use.

A spare of drive x1 reaches the design's 227 ps transition at SS with
about 15.5 fF of load from a 40 ps input, and a ``BUFx2``, an ``XOR2x2`` and
the spare flop's ``QN`` with 31, 31 and 15 fF. Each new net is estimated at
0.19 fF per um of a spanning tree of its pins and 0.6 fF a pin, and may take
``ECO_LOAD_SHARE`` of its driver's figure. Where it would take more, its
loads are gathered into groups round the load farthest from the driver,
each within a buffer's share, and each group of two or more takes a free
spare ``BUFx2`` within reach of its centre (or within ``ECO_TREE_REACH``,
or two spare inverters in series within reach). Loads left over go behind
buffers beside the driver, split by direction, and loads within 5 um of the
driver stay on it. The tree has one level of groups, so no path gains more
than two buffers.

The binding records each spare in use and every pin that the ECO connects,
and each later stage checks the layout against it. The stage stops, and
names the gate or spare, when:

- a gate has no free spare of its kind within reach, or a group no buffer;
- the spare that a gate would take does not stand, fixed, where
  ``spares.places`` puts it;
- a name of the patch is unknown, a pin is no input or output of the kind
  the line needs, or a freed cell still drives a load that the patch does
  not move, or is a register;
- a changed net is a clock trunk, a clock net or a supply.


Routing
=======

The router runs without its timing for this route: with it, a net at its
limit of slew or load was moved to layers above its range. The timing stage
checks slew and load instead. The router moves wires of routed nets to make
way for new ones. So the
stage sets every other net's wire aside and puts its shapes into special
wires of the same net, which the router treats as fixed metal. It routes
the changed nets from scratch, and then gives every other net its own wire
back. A changed net whose pins lie on both sides of an SRAM, with a way
round longer than ``ECO_DETOUR``, may use ``ECO_CROSS_LAYERS``, where the
reserved tracks stay blocked. Every other changed net keeps to
``ECO_ROUTE_LAYERS``. The stage stops when:

- a net that must cross an SRAM needs a layer in ``ECO_FROZEN_LAYERS``;
- a changed net has wire outside its layers, on a frozen layer or on a
  reserved track, or breaks an antenna rule;
- the router leaves a violation, or the layout has one;
- a cell was added, moved or changed.

The layer list then compares the DEF of the stage with the base DEF,
shape by shape on every metal and via layer, regular and special wiring
and pins alike. It fails when a frozen layer changed, when a cell, port,
blockage or the grid differs from the base, or when a net that the stage
did not route differs from the stage's input. Its last line is the list of
unchanged layers, in the form of the ``layers`` entry of a sign-off
``[frozen]`` table:

.. code-block:: text

    changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    unchanged: V7 M8 V8 M9 V9
    frozen = ["V7", "M8", "V8", "M9", "V9"]

A net that loses its old wire on a layer changes that layer too, so M6 and
M7 change whenever a changed net had wire there in the base.


Timing
======

Each round extracts the stage's DEF as sign-off does (the flow's
extraction script) and times both modes at SS and FF, with the constraints
read after the wires. A pin over the design's transition limit stops the
flow, and so does a setup miss, with its paths named, because a spare
cannot speed a path up. Each end with a hold slack under
``ECO_HOLD_MARGIN`` gets a spare ``HB1xp67`` in series when it misses by
more than 12 ps and its setup slack exceeds 100 ps, and a spare ``BUFx2``
when its setup slack exceeds 40 ps. Into 3 fF the kit's tables give the
BUFx2 15 ps at FF and 30 ps at SS, and the HB1xp67 22 ps and 48 ps. These are written as a patch
(``eco_holdN.patch``), which is bound and routed as the first one, and the
layout is timed again. The flow stops when an end has too little setup
slack for either cell, when over 20 ends miss, or after ``ECO_HOLD_ROUNDS``
rounds. Figures of the base and of each round go to
``reports/eco_base_figures.txt`` and ``reports/eco_time_N_figures.txt``, and
the slack at each pin that the patch connects to
``reports/eco_time_N_pins.txt``.

Where a pin that the patch connects has less setup slack than
``ECO_SETUP_TARGET``, before any hold repair and before the setup stop, the
patch is bound again from the base (``eco_rebindN_bind`` and
``eco_rebindN_route``), and that layout is timed instead. The binding then
reads the slack measured at each gate's output. A gate at or above the
target keeps its spare, and a gate under it takes the free spare within
reach where the estimated required time at its inputs gains the most over
its spare of the timed layout. The estimate times each new net from the
kit's SS tables of the spare, with the load estimate above and the Liberty
capacitance of its pins, its wire at the kit's 0.032 kOhm per um, and the
base cell behind a slower edge by its own table. It only compares spares,
since its arrivals read up to 100 ps early against the extraction on the
far branches of the freeze's buffer tree (runs M5 and M6). After
``ECO_REBIND_ROUNDS`` rounds short of the target, or a round that binds as
the one before, the layout whose worst pin of the patch has the most slack
is timed again and goes on, because the estimate can be wrong about a
gate's new place.


Sign-off
========

The ECO has its own sign-off configuration, ``signoff/barbet_hdc_eco.toml``.
It includes the block's limits and bump feed points, reads the design
description and testbench of the patched copies (``make eco-design``), takes
the synthesis of the patched RTL as its synthesis netlist, and the ECO's
final DEF and GDS. Its ``[frozen]`` table starts from the base's final DEF
and keeps the base layers, pins, pin order and outline, and the layers V7,
M8, V8, M9, V9 and Pad above the changed ones, and V0 inside the cells. Its goals allow no cell added, removed, moved or
resized, and at most 120 nets routed again.

``make signoff`` signs off the base and then the ECO, each into its own
folder (``build/signoff`` and ``build/signoff_eco``). For the ECO it builds
the ECO layout, proves the patch on the netlist, runs the sign-off
command, builds the hand-off views from the ECO's layout and reads them
back against the ECO's report (``build/eco/handoff``), shifts through the
scan chains of the ECO's final netlist and runs the four-state reset check
on the patched RTL. ``make eco-signoff`` runs the ECO's part alone.

The mutant check of the ECO's configuration leaves two control mutants
alive, and ``make prove-mutants`` proves both equivalent with SymbiYosys on
the copies of ``make eco-design``, each mutant applied by a patch from
``tests/cases``. Mutant 104 (no AXI reset on ``request_write``) is proven on
a miter of the AXI slave and register block, from a start of zeros with
both resets free. Mutant 109 (the buffer-full term of ``ready_more`` held at
0 in plane 2) is proven by showing that the term is never true. Both proofs
over-approximate: the rest of the core is free inputs, and plane 2 runs on
the real resequencer with the other lanes free and a copy of the context
store's issue rule, which the target checks against the RTL. The address
fields that the core reads only during an access are compared only then.
``make test-prove-mutants`` sees each proof fail on a copy with a real
fault. The sign-off command does not read these proofs, so its figure stays
at 18 of 20.

A second draw of the mutant check (``--only mutants --seed 2``) caught 49 of
50 mutants. Its survivor, mutant 19, clears bit 1 of ``pending_base`` in
plane 2 at every write of a queued row, and is named ``s2_19`` in
``tests``. It differs from the block only while both rows wait with row 0 at
the head. The row being filled is then row 0, so ``beat_ready`` is low and
only ``ready_idle`` reads ``pending_base``, at bit 0. It is proven on a miter
of plane 2 against its mutant, with every input free and from a start of
zeros. The miter compares every port but the read data, the terms that open
the clock gates of the beat and descriptor registers, and the pins of the
plane buffer. Its bad copy lets ``ready_idle`` ignore a queued row on both
sides. To run the proofs of one mutant alone, give ``MUTANT_PROOFS`` or
``MUTANT_BAD_PROOFS`` a shorter list (for example
``MUTANT_PROOFS='mutant_s2_19.sby:cover mutant_s2_19.sby:prove'``).


Known limits
============

- A new gate whose output drives nothing is bound like any other and keeps
  one pin on its net.
- On the base of R19 the ECO layout's worst hold at FF is +17.1 ps against
  ``ECO_HOLD_MARGIN`` of 17 ps (R14: +17.1 ps, R17: +17.2 ps), so an extraction that moves
  base ends by 0.2 ps would start hold repair on base paths, which stops at
  20 ends.
- The gain that a binding again estimates for a gate does not see the
  buffer tree that the gate's new place gives its loads, so a round can
  make a path slower (run M6, at a target of 40 ps: from +37.1 ps to
  +11.6 ps), and the best layout then goes on. The binding does not weigh
  the tree's buffers by timing at all.
- The binding's own estimate of a new net's timing reads up to 100 ps
  early on the far branches of the freeze's tree, so spares are chosen by
  wire, with required time as the tie-break. On R19 the spares that close
  setup lay within a micron of the least wire (run M6); on another base
  they may not, and only the binding again by measured slack is left.
- ``make eco-image`` draws the nets of ``eco_route``, not those of a
  binding again or of hold repair.
- The setup stop names the worst paths whether or not they pass a new
  gate.
- The proof of mutant 109 reads the RTL without the mutation and shows that
  the term is never true; its patch in ``tests/cases`` is not read by it.
- The spare guard leaves the pins of used spares to the binding check
  (``binding_faults``), and the route's wire check is tested directly, not
  through a whole route.
- A wire on a reserved track is reported at the corner of the track's
  box, not where the wire lies.
- The bad inputs of ``make test-eco-layout`` name cells of the base and must
  be written again for another base. They serve on R14, R17 and R19,
  where each check failed on its bad input.
- The load check on base copies rests on the same estimate as the tree,
  which read 0.8 to 1.5 times below the extraction on R17, so it separates
  good joins from bad ones only roughly (run M5). The timing stage still
  stops on any pin over the limit.

