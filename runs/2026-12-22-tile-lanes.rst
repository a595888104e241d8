Tile lanes over the banks
=========================

Commands: the tile's tree database of the tile return record (commit b203d25), written as DEF and read again with a bank abstract whose M6 obstruction leaves lanes open, then ``top_review.tcl`` and ``top_global_route.tcl`` run on it through ORFS in a scratch work folder (3 to 6 threads).
The abstract was edited by hand for this trial, with the strips that ``partition_views.tcl`` now writes, because the routed bank still had M6 wires in the lanes.
``make bank-eco bank_CORES=6`` then rebuilt the bank from its floorplan with the lane obstructions, at commit 912715b.

Cause
-----

Three arrangements of the top's logic left the channel above the banks at 94 to 98% of its tracks after the tree, with thousands of wires over capacity (tile return record).
The routed bank uses M6 for almost nothing.
Counted from its DEF, in 10 um bands of height:

.. list-table:: Share of the bank's tracks used by its own horizontal wires
   :header-rows: 1

   * - Layer
     - y = 200 to 260 um
     - y = 260 to 284 um
   * - M2
     - 7 to 8%
     - 7 to 13%
   * - M4
     - 11 to 17%
     - 9 to 12%
   * - M6
     - 0.1 to 1.9%
     - 0.2 to 4.1%

So the gaps between the bank's M6 straps become the top's lanes, as R23 of *Snoop-filter slice design review* and the floorplan notes (Lanes for the top) describe.
The top reaches them on M7, which it owns over the banks.

Trial on the tree database
--------------------------

.. list-table::
   :header-rows: 1

   * - Lanes
     - Global-route overflow after the tree
     - Demand on M6, M7
   * - none (tile return record)
     - 14,065
     - 66,201, 10,848
   * - 6, y = 228 to 260 um
     - 2,403
     - 83,232, 14,002
   * - 15, y = 201 to 282 um
     - 1,493 (1,533 in the global-route stage)
     - 87,311, 15,300

The lanes took the horizontal overflow in the channel from about 13,000 to about 500.
Most of what is left is vertical, on M7 over the top 10 um of the banks (548 of 896 vertical overflows lie between y = 280 and 284 um), where every net bound for a lane comes down from the channel::

  M4              532064        109490           20.58%             3 /  1 / 292
  M6              555492         87311           15.72%             2 /  1 / 107
  M7              812100         15300            1.88%             1 /  2 / 750
  Total          3483662        527315           15.14%            12 / 13 / 1533

.. image:: sf_slice_lanes_tree.png

The picture shows the tile rebuilt on the lane abstract after the tree, with its cells by unit and the global cells that its global route left over capacity in magenta (``make top-review`` now draws them): they sit just below the channel over ``u_bank1`` to ``u_bank3`` and in a few columns of M7 that run down to the lanes.

The first global-route stage on the copied database routed with no overflow, but on every layer up to M9: the DEF had not carried the routing layers that the floorplan sets, and the detailed router then found 92,790 violations in its first pass, 60,880 of them on the pad layer.
That route was stopped and the stage run again with ``set_routing_layers -signal M2-M7``, which gave the 1,533 above.
M7's capacity reads 812,100 with the lanes against 362,934 without them.
The tile was then built again from synthesis with the lane abstract (ORFS's own steps in the scratch folder, 4 threads), which gave the same capacity and the same 1,493 wires over capacity after the tree, so the copy did not distort the result.
The global router appears to take capacity off M7 over a block whose M6 is wholly obstructed, and to give it back once M6 has openings.

That build's global-route stage, on global-route parasitics before its repair::

  Total          3483662        529241           15.19%            12 / 15 / 1508
  worst slack max -191.7
  worst slack min -56.5

so the detours to the lanes and round the remaining overflow cost up to about 220 ps of setup against the 30.5 ps that the tree database had before routing.
Its incremental route after the design repair had not ended after 15 minutes, as in the tile channel record, and the run was stopped at the end of the session, so no detailed route was made on it.

The bank
--------

The views step's check fails on the bank routed before the lanes existed::

  [ERROR FLW-0982] 73 nets have M6 wires in the top's lanes: _01704_ clknet_0_lookup_clock ...

The abstract edit's two other checks were made to fail by hand, on copies of the bank's abstract run through the same code: an abstract whose M6 had already been cut into strips gave ``[ERROR FLW-0985] the abstract has 31 M6 obstructions, expected 16``, and one without an M6 obstruction gave ``[ERROR FLW-0983] no single M6 obstruction in sf_bank.lef``.
None of the three has a make target of its own.

The bank was therefore rebuilt from its floorplan with the obstructions. Its detailed route began at 7,884 violations and was in its second pass when the session ended, so the bank with lanes is neither routed nor signed off, and the tile has not been built on its real abstract.

What is left
------------

- The tile has not been routed in detail with lanes. At global route its setup fell to -191.7 ps before repair, which bears out the reviewed risk of up to 150 ps on a net that uses the lowest lane. The budgeted buses (lookup, return, target vector) should be kept to the channel and the highest lanes, for example by routing them first or by a layer and region restriction on their nets.
- The M7 overflow over the banks' top edge may call for lanes that start lower in the gaps, or for the nets to reach the lanes through the gaps.
- The wire budget counts only the channel, not the lanes.
