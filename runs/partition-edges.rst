Partition edges in the top's route
==================================

Every revision of the top (``modulator``, ``-eco``, ``-1200``, ``-a0`` to ``-a4``) had one M3 gap of 14 nm, under the kit's 18 nm, at (285.31, 62.62) um, between the top's net ``net874`` and a via-stack pad of lane 3.
Sign-off passed it.
The top's route stage now makes the partitions' shapes outside their outlines routing obstructions and routes the nets that come too close to them again; ``net874`` is the one such net, and it changes in every revision's top alone.
Figures below come from runs on this machine from commit 08b2cde to the commit that adds this record, unless a line names another run.

Cause
-----

A partition's abstract bounds its obstructions by its outline, because their bounding box covered the approach to every edge pin (runs/first-route.rst).
The lane and framing layouts draw the supply rails on the bottom and top row boundaries and the via stacks on them past the outline, by up to 23 nm (``flow/steps/edge_shapes.py`` on each partition's GDS):

.. list-table::
   :header-rows: 1

   * - Layer
     - Lane: rectangles, reach
     - Framing: rectangles
   * - M1, M2 (rails)
     - 2 each, 9 nm
     - 3 each
   * - V1
     - 3,864, 9 nm
     - 5,102
   * - V2
     - 96, 9 nm
     - 138
   * - M3
     - 32, 17 nm
     - 46
   * - V3, M4, V4
     - 64, 32, 64; 12 nm
     - 92, 46, 92
   * - M5
     - 76, 23 nm
     - 120

The top's router saw none of them.
``net874`` (``rebuffer874/Y`` to ``u_lane3/align_release``) comes up on M3 at x = 285.300 to 285.318 um and ends with its V2 enclosure at y = 62.609 um; lane 3 sits at y = 62.640 um, and its M3 pad of a rail via stack reaches down to 62.623 um.
The gap is 14 nm across the end of an 18 nm wire.

Sign-off did not show it, for two reasons that lie in the command and its deck, not in the layout: its DRC ran the kit's deck on 101 of the top's 504 windows of 10 um (``--seed 1`` draws the window of this place), and the deck's rule M3.S.1 drops every marker that touches an edge of 36 nm or less, as a wire's end is.
``signoff run signoff/modulator-a4.toml --only drc,lvs --seed 1`` on the layout after the fix passed drc (101 windows, 761 s) and lvs (318 s); it was not run on the layout before.

The check that found it
-----------------------

``scripts/metal_spacing.py`` takes each metal layer's minimum spacing from the deck's rule Mn.S.1 (18 nm on M1 to M3, 24 on M4 and M5, 32 on M6 and M7, 40 on M8 and M9) and measures the gap between every two edges of the layer, of any length and in any direction, corner to corner included, over the whole of a GDS with every cell merged.
On ``a4``'s top before the fix (the build of commit 08b2cde)::

    FAIL  M3  2 gaps under 18 nm, the least 14.0 nm (769792 shapes, 12 s)
          M3 14.0 nm at (285.304, 62.616) um
          M3 14.0 nm at (285.307, 62.616) um
    FAIL  metal spacing: 1 of 9 layers with gaps under their spacing

That run counted the gap's two edge pairs apart; the committed script counts a gap once.
Every other layer passed.
``make metal-spacing`` runs it on all 17 layouts (lane and framing of each revision, the top of eight), and ``metal-spacing-case`` makes a small layout with an 18 nm M3 wire ending 14 nm below a partition-like pad, which must fail on M3 alone (``FAIL  M3  1 gap under 18 nm, the least 14.0 nm``), and its twin at 18 nm, which must pass.

Not measured, here or by sign-off over the whole die: the larger spacings that the kit asks at short edges (Mn.S.2 to Mn.S.5, 25 to 31 nm on M1 to M3).
Read literally, those rules put over 100,000 gaps of 18 to 24 nm on M3 alone in the top, at every via pad and cell pin, which no stock block meets either; the deck's forms of them run in sign-off's windows only.
The kit's whole deck was not run over the whole die: one such run on ``a4``'s GDS before the fix was stopped after 50 minutes, at line 160 of the deck's 561, to leave the memory to sign-off.

Two ways of fixing it
---------------------

*Obstructions in the abstracts before routing.* With the listed shapes added to each partition's LEF, the top's floorplan, placement, clock tree and global route came out equal to the released ones (equal DEF files), but the detailed router took other ways for 451 of the top's 5,164 nets, and through them every later revision changed: the stage's setup reading of ``a1`` to ``a4`` went from +65.3 to +62.5 ps, and ``a3``'s change from 59 to 64 pieces of M2.
Not kept.

*An ECO on the routed top.* ``flow/steps/partition_edges.tcl``, sourced by the route stage of a level with partitions once the router's own check has passed, adds each listed shape at every partition instance as a routing obstruction of the top (4,232 a lane, 5,642 for the framing partition), runs the router's check, and stops if it finds anything but a net against an obstruction.
It found two markers, both ``net874`` against an obstruction (``Lef58EolKeepOut`` and ``Metal Spacing`` on M3).
``net874`` lost its wires and was routed again with the obstructions in place, and the check then gave 0 violations and 0 antenna violations (build/modulator/partition_edges.rpt).
The obstructions stay in the DEF, so every later route of the top keeps its distance from the partitions' shapes too.
Kept.

What changed
------------

Against the build of commit 08b2cde, the routed DEF of the top of the base, ``-1200``, ``a0``, ``a1``, ``a3`` and ``a4`` revisions differs in the wires of ``net874`` alone, beside the obstructions; ``-eco`` and ``a2`` take theirs from the base and ``a1``.
No cell moved or changed; the partitions' DEF files are equal; the slack reports are equal (the base's final stage, ``a0``'s spare stage, ``a1``'s, ``a3``'s and ``a4``'s change stages), ``a4``'s layer tries end as before (M2-M5 routes clean within its layers), and ``a1``'s, ``a3``'s and ``a4``'s change reports (spares, nets rerouted) are equal.
``make metal-spacing`` passes on all 17 layouts (8 minutes at 3 layouts side by side, 4 threads each)::

    build/modulator/a4/metal_spacing.rpt: PASS  metal spacing: 0 of 9 layers with gaps under their spacing

doc/images/partition_edge_net874.png shows the place before and after, drawn by ``scripts/layout_window.py`` from ``a4``'s GDS of the build of commit 08b2cde and of this change.

.. image:: ../doc/images/partition_edge_net874.png
   :alt: M3 of net874 ending under lane 3's via-stack pad before, and gone from there after

Sign-off
--------

``make signoff SIGNOFF_CORES=12 PNR_THREADS=8 SIM_THREADS=4`` on a fresh clone of commit 3da167b, build/ a link to an empty folder under /var/cache, one command: all 79 steps passed in 205 minutes, SIGNOFF PASS at all 17 configurations (``record`` passed in each), the project's own scripts and their failing cases on every revision, ``metal-spacing`` (1,440 s, all 17 layouts PASS) and ``metal-spacing-case``.
This is the first clean ``make signoff`` that includes ``a4``.
Of the recorded figures only the top's ``wire_length_um`` moved: 70,843.2 um measured against 70,840.7 recorded (base, ``-eco`` and ``-1200``; within the 2% that ``record`` allows); runs/signoff.csv was not renewed with ``--record``.

Open
----

* The top's own hand-off LEF also bounds its obstructions by the outline, while the top's GDS draws its rails and via stacks up to 23 nm past the die on M1 to M5 and V1 to V4, and its M9 supply stripes 9 nm past it; the integration notes state this, and the hand-off views are as before.
* The short-edge spacings Mn.S.2 to Mn.S.5 and the deck's other rules are judged in sign-off's windows only.
* runs/signoff.csv keeps the top's wire length from before the fix (2.5 um less than measured now); no ``make release`` has run since.
