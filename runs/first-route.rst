First routing of every level
============================

The first pass took each level from its placed database through the clock tree, global and detailed routing, fill and GDS (``make lane framing modulator``).
Two runs failed and decided a change of the floorplan and of the partition views.

Framing overflow
----------------

Global routing of the framing partition overflowed on 3,286 edges.
At its measured area the derived core was 36.7 um tall, which left a 3.1 um band above the 33.6 um register-file macros.
Every wire between the two stream halves and from both halves to the lane-word pins on the north edge had to cross that band, and the congestion map showed the overflow there and nowhere else.
The fix keeps the utilization and gives the core a minimum band of 13 um above the macros, so the framing outline became 113.6 x 47.5 um in place of a long strip.

.. list-table::
   :header-rows: 1

   * - Framing
     - Before
     - After
   * - Core (um)
     - derived strip, 36.7 tall
     - 113.62 x 47.52
   * - Overflowed edges
     - 3,286
     - 0
   * - Router violations
     - not routed
     - 0

Top router violations
---------------------

The top's detailed route ended with 4,246 violations, all at the partitions' edge pins.
The partitions' abstract views drew their obstructions about 0.02 um past the die edge, over every edge pin, so the router stacked vias onto pins that it took as blocked.
The view step now clips the obstructions to the die edge, and the top then routed with no violation.

The top's routed figures come from the flow's own timing at SS and FF with the partitions' views: setup +88.0 ps at 925.9 ps and +69.5 ps at 888.9 ps, hold +6.8 ps at FF.
The top has not yet had a full sign-off run, and its timing rests on the partitions' Liberty views, not on flat timing.
