Tile floorplan and clock tree for a routable channel
====================================================

Commands: ``make top-place``, ``make top-cts`` and ``make top-grt top_CORES=8``, with the global routes of the placements run by hand at 10 extra iterations (``global_route -allow_congestion -congestion_iterations 10``), on 2026-12-21.
The partitions are the first pass's routed views (``runs/2026-12-20-bank-route.rst``, ``runs/2026-12-20-remap-route.rst``).

Where the wires went
--------------------

In the first pass the snoop and response queues stood in the 12 um channel under the mesh stop, beside their pins, which were spread over the whole south edge of the notch.
Global routing left 11,441 wires over capacity there (``runs/2026-12-21-top-route.rst``).
We counted the nets that cross vertical cuts through the channel at global placement, traced back through repeaters to the cell that drives them:

- at x = 130 um (between the notch corner and ``u_bank1``'s result pins) 449 nets crossed, and at x = 180 um 720;
- 189 of them came from OR3 cells that synthesis had made of the return-bus merge, whose inputs came from banks on both sides of the cut, so each result field crossed it twice;
- another 124 were the presence vectors of ``u_bank2`` and ``u_bank3`` on their way to remap, each crossing on its own.

Three changes followed, judged one at a time at placement:

- The snoop and response pins are packed four tracks apart against the notch corner (x = 94 to 132 um) instead of over 260 um of edge.
- The return bus is merged one bank at a time from the east in kit OR cells (``sf_return_merge``), which synthesis cannot regroup, so every cut carries one copy of each field. This is an RTL change, called for by the cut count above; the bench and the four-state simulation pass with it.
- Partial blockages hold global placement to 10% in the channel east of ``u_bank2`` and to 5% in the gap east of it, and are removed before legalisation. The top's logic then stands near the corner, in the channel west of ``u_bank2`` and in the gaps on either side of ``u_bank1``.

.. list-table:: Placements judged at a global route of 10 extra iterations
   :header-rows: 1

   * - Placement
     - Wires over capacity
     - Where
   * - first pass, queues in the channel (90 iterations)
     - 11,441
     - channel under the mesh stop
   * - pins at the corner, merge in order, channel and both eastern gaps blocked, density 0.60
     - over 33,000 (report capped at 20,000 edges)
     - the gap west of ``u_bank1``, which held every queue
   * - as above with the gap east of ``u_bank1`` open, channel blocked from ``u_bank2``, density 0.45
     - 5,194
     - the gap west of ``u_bank1``, at 200 to 260 um
   * - the same placement, lighter route-layer cuts (M2 0.35, M3 0.15, M4 to M7 0.1)
     - 550
     - scattered
   * - density 0.35 with the gap east of ``u_bank2`` open to 30%, lighter cuts
     - 9,455
     - both open gaps; 857,000 um of wire demand against 569,000

A gap between two banks can only be crossed from one end to the other within its own 11.66 um, because the banks block M1 to M6 and the top's M7 over them cannot be reached sideways.
With every queue stacked in the gap west of ``u_bank1`` the placement needed 400 to 760 vertical nets through that gap against about 570 tracks, which is what the second row shows.
The configuration keeps the fourth row: density 0.45, the gap east of ``u_bank1`` open, and the lighter cuts.

Clock tree
----------

The spare flops now leave the clock before the tree and are hung on the nearest working leaf after it (78 pins, 36 of them over 60 um from their nearest working flop, whose leaves were then buffered: 193 buffers on 157 nets).
The first tree of this placement showed setup 445 ps short into remap::

  u_remap/hand_core[0] (sf_remap)       368.78  814.07 -445.29 (VIOLATED)
  -181.0  930.0   clock network delay (ideal)

The negative latency that the flow's constraints put on the partitions' clock pins before the tree stayed in the session when the constraints were read again after it, so remap's pin was timed as an ideal clock 181 ps early.
The constraints now remove it once the tree is built; it had also been behind the first pass's -524 ps.
With the tree's real latencies, the worst setup slack before repair was -41 ps and the worst hold slack -150.7 ps; setup repair alone then left +17.4 ps (placement parasitics).

.. list-table:: Register clock arrival at the slow corner after the tree (ps)
   :header-rows: 1

   * - Unit
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``u_scheduler``
     - 1,155
     - 497.5
     - 582.6
     - 657.0
   * - ``u_out_queue``
     - 2,381
     - 523.5
     - 630.6
     - 704.0
   * - ``u_req_queue``
     - 556
     - 577.6
     - 680.9
     - 707.0
   * - ``u_return``
     - 143
     - 556.5
     - 648.6
     - 704.7

The partitions' registers sit at about 553 ps (``u_bank0``, pin 182 ps and insertion 371 ps) to 686 ps (``u_remap``, pin 471 ps and insertion 215 ps), so the tile's tree is balanced against them to within the spread of its own leaves.
That spread, about 200 ps between the queues' gated leaves and the free ones, is what hold repair has to cover:

- Hold repair found 2,480 endpoints, most of them scan inputs between neighbours on different leaves (worst -104 ps at ``u_return.result_line[3]``), and stopped at the flow's buffer limit after 5,216 buffers (RSZ-0060).
- With the kit's delay cells freed and the limit raised, it finished with 5,590 buffers, setup +20 ps and hold -29.5 ps, and global routing then left 11,381 to 16,560 wires over capacity at its 15th to 25th extra iteration, around the top of the gap east of ``u_bank1``.
- Delaying every early leaf with delay cells to within 30 ps of the latest at the slow corner narrowed the leaves from 491 to 698 ps to 637 to 739 ps, but raised the hold endpoints to 3,218, because the delay cells speed up at the fast corner more than the tree's buffers do. That script was taken out.

This pass therefore repairs setup only after the tree.
Global routing still did not converge: after 10 extra iterations 18,001 wires were over capacity on 9,724 edges, most of them at x = 160 to 180 um and y = 260 to 300 um, the top of the gap east of ``u_bank1`` and the channel above it, where the queues' entries and the return merge stand.
The run was stopped there, so the tile again has no routed database, GDS or whole sign-off run.

To find what the tree adds, the same global route of 10 extra iterations was run on the tree's database with the non-default rules taken off its 152 clock nets: 8,047 wires over capacity, against 550 at placement.
Most of it is horizontal, over ``u_bank1`` at y = 220 to 300 um, and the nets named in the report are the leaves of the snoop queue's entry clocks (3,291 report entries), repeater nets, and the return merge's chain::

  ('net:clknet____leaf_u_out_queue.u_snoop.s', 3291), ('net:u_return.g_merge.u_merge.east', 2360)

The snoop queue's entries stand in both gaps beside ``u_bank1``, and the tree builder clusters their flops into leaves across the bank, so every such leaf runs up one gap, along the channel and down the other.
The next placement must keep each queue within one gap, or the tree must cluster within a gap. The builder's ``-obstruction_aware`` and ``-balance_levels`` options are obsolete in this OpenROAD (CTS-0128, CTS-0132) and change nothing.

What failed or was not checked
------------------------------

- The tile is not routed. The global route at placement (550 wires over capacity after 10 iterations) does not survive the clock tree, whose leaves join the snoop queue's flops across ``u_bank1``; no placement that keeps each queue in one gap has been tried.
- The tile's hold is not repaired, and its clock leaves spread by about 200 ps.
- The run of the leaf delay was judged on one tree only.

.. image:: sf_slice_tile_floorplan.png

The picture is the kept placement (density 0.45): remap in the north-west, the notch hatched, the request queue (orange) between them, the scheduler (red) under remap and in the gap west of ``u_bank1``, the snoop and response queues (blue) at the corner, in the channel and in the gap east of ``u_bank1``, the return merge (green) along the channel, the ring node (purple) on the west edge.
