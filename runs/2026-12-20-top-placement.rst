sf_slice through detailed placement
===================================

Commit of the flow: 6fd444c. Commands: ``make top-views top-place top-review`` (ORFS at 4 threads), on the views that ``flow/scripts/partition_views.tcl`` wrote from the bank and remap placed databases, one session for each corner.
Timing is at the slow corner with 5% derates, 33 ps setup uncertainty, placement parasitics and ideal clocks; hold is at the fast corner.

The tile is the bounding box with the mesh stop's notch blocked: rows are cut back under it, a hard placement blockage covers it and a 1 um band below it, and M1 to M7 are obstructed over it.
The four banks (78 x 284 um) stand at x = 6, 92.352, 178.704 and 265.056 um, with the 6 um ring gap west of bank 0.
Remap came out 69 x 69 um instead of the planned 58 x 58 um (see the remap record), so the tile grew to 343 x 366 um and the channel under the mesh stop is 21.1 um, against the 12 um target.
The other channels are 12 um above the banks and 12.05 um between remap and the notch.

Three faults were found and fixed on the way:

- Before the partitions have a clock tree, the bank's clock gates gave its timing model a 2.8 ns clock path while its other arcs assumed an ideal clock, so the top read a clock-to-output of -2,519 ps. The views script now zeroes that path in views written before the tree.
- The scan swap renamed the flops that the crossing exceptions named, so the flow wrote an invalid SDC. The top's scan hook reads the SDC again after the swap.
- Register access to remap (``cfg_write``, ``cfg_addr``, ``cfg_wdata``) was timed in one cycle at the top and in two inside remap. With the same two-cycle exception at the top, and the assertion in ``rtl/sf_regs.sv`` that proves it, the worst slack moved from +71.2 ps at ``u_remap/cfg_addr[0]`` to +192.9 ps.

Figures of the final run::

  Design area 96378 um^2 77% utilization.
  worst slack max 192.9
  tns max 0.0
  worst slack min 7.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - worst setup slack (ps)
     - +191.5
     - +192.9
   * - TNS (ps)
     - 0
     - 0
   * - hold at FF (ps)
     - +7.3
     - +7.2
   * - lookup path, remap to bank 3 (ps)
     -
     - +467, the top using 338 of its 470 ps budget
   * - return path, bank 3 to remap (ps)
     -
     - +480, the top using 304 of its 420 ps budget
   * - global-route overflow
     - 1,799 (cells not yet legalised)
     - 0

The top holds 13,444 cells after synthesis (4,547 flops, 50 clock gates) and 14,480 after placement, with 77 spare clusters (2.9% of its cell area, set by the 25 um distance rule) and eight top scan chains.
At the notch corner 604 nets cross the 22 um cut, on 271 of 460 M4 tracks, 173 of 345 M6 tracks and 196 of 614 M2 tracks, with no overflow.
369 of them go to partition pins, against 268 in the plan. The wider remap moves the corner east of bank 0's eastbound return pins, which undoes the fix of review case R19, and the OR of the presence vectors sits east of the corner, so bank 0's share crosses the cut twice.

.. image:: sf_slice_placed.png

The picture shows the top's own cells by unit: scheduler red, output queues blue, return path green, request queue orange, ring node purple, registers olive.

Not checked here: clock trees, routing, the partitions' routed views, bump power sources and the drop.
Partition arcs carry the 5% derate twice at the top, which costs roughly 10 to 20 ps on the one-cycle paths and makes these figures pessimistic.
The channel and the notch-corner count are misses, listed in ``signoff/pending``. Remap must take the notch's 60 um height (about 80 x 60 um at the same area) for the channel under the notch to close to 12 um. That moves the corner further east of bank 0, so the corner cut must be recounted and bank 0's eastbound fields given another route before that change is made.
