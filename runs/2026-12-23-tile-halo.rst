Tile: partition halos, tree cells out of the deep gaps, spares resized
=====================================================================

The tile of the tile views clock record (``runs/2026-12-23-tile-views-clock.rst``, commit 51002a6) failed LVS on three shorts that its ECO route left at ``u_bank1``'s north-east corner, missed the spare rule on eleven tree cells and on its spare area (2.00%), and revision B's tile could not be built on it (DRT-0218).
This run takes each of those at its cause. The partitions are those of the release record, unchanged; the tile was rebuilt from placement with the scripts of commit ba93127.

Commands::

  make top-gds                                  # first try, stopped in the detailed route (below)
  make signoff-layouts                          # the tile with halos, its ECO stage, hand-off and revision B
  scripts/spare_rule sf_slice --odb .../base/6_final.odb
  scripts/flat_timing --results DIR --compare-views --threads 4 --work DIR/work   # routed base
  make respin-top-eco top_CORES=6               # revision B on the last run's base, with the new second round

Router markers at the partitions' edges
---------------------------------------

The last tile's base route and its ECO route both ended on markers where a wire of the top runs along or turns at a partition's edge::

  Short         net:_01979_ net:net8642              (172.759, 284.076) - (173.183, 284.094) on Layer M2
  Metal Spacing inst:u_bank1 net:bank_txn[10]        (172.969, 284.000) - (173.100, 284.064) on Layer M4
  Metal Spacing inst:u_bank1 net:net8578             (172.789, 284.000) - (173.100, 284.032) on Layer M6

The first try of this run, with the tree and spare changes below, routed its base for 51 passes and kept 7 markers from pass 36 on, with passes of the router's stubborn-tile mode taking up to 10 minutes each. It was stopped there. Six of its seven markers were again on partition edges: spacing on M2, M4 and M5 to ``u_bank2``'s north-west corner, and two M6 shorts into remap's east edge, where the route dropped from an M7 track to a remap pin through remap's M6 obstruction::

  Metal Spacing inst:u_bank2 net:u_return.expander_chain[181]  (185.868, 284.000) - (186.221, 284.064) on Layer M4
  Short         inst:u_remap net:clknet_delay_u_remap_3        (81.013, 300.352) - (81.064, 300.384) on Layer M6
  Short         inst:u_remap net:mr_owner[0]                   (80.949, 317.824) - (81.064, 317.856) on Layer M6

The partitions' abstracts obstruct M1 to M6 right up to their edges, and the router cleared every other marker but not these.
``top_partition_halo.tcl`` now puts a 50 nm obstruction strip on M2 to M6 along each partition edge before the tile's global route, except on a layer that has pins on that edge (M5 on the banks' north edges, M4 on remap's east and west edges, M5 on its south edge) and on M6 along the banks' east and west edges, where the lanes cross.
On a copy of the first try's global-route database, the same global and detailed route with the strips ended with no marker after 31 passes, and the global route kept 591 wires over capacity.

Two ways of clearing the markers after the ECO route were tried first on the last tile's ECO layout and were not kept:

- Removing the wires of every net named by a marker and of every signal net within 1 um of one (199 nets), routing the tile globally again and running 10 passes took the 7 markers to 13, and the second round started again from 6,255.
- Removing the same nets' wires and routing them on their old guides started from 3,634 markers and had 235 after 6 passes; with only the 23 nets that the markers name it started from 1,135 and had 64 after 4 passes. Both were stopped.

Tree cells and spare sizing
---------------------------

- The tree builder had put eleven tree cells up to 97 um below the channel in the gap between ``u_bank1`` and ``u_bank2``, below every register and spare cluster. ``top_post_cts.tcl`` now lifts every tree cell below the gaps' mouths to the mouth before the partitions' clock pins are balanced, as ``top_place.tcl`` does for the placer's cells; this tile lifted 58 (FLW-0913).
- The clusters were sized for 2.5% of the logic area at placement and ended at 2.00% of the final logic, because the tree, its repair and the ECO stage add a fifth to the logic area and the sizing counted each cluster's tie cell, which the spare rule leaves out. They are now sized for 2.8%: 79 clusters at a 13 um pitch, 2.88% of 2,719 um2 at placement (FLW-0831).

On the routed base of this run ``scripts/spare_rule sf_slice`` passes: 74.9 um2 of spares, 2.33% of 3,210.0 um2, and no logic cell beyond 25 um of any spare type (farthest ``wire6907`` at 24.5 um).

Revision B's second route round
-------------------------------

On the last tile revision B's route ended its first round with 30 markers in the crowded mouth between ``u_bank1`` and ``u_bank2``, and its second round stopped with DRT-0218, because the guides of a second global route in the same session missed the pins of the nets it took up.
The second round now routes only the first round's nets that a marker names, on their first-round guides, with no second global route, and a held net stays as the base left it.
Run again on the last tile, the second round routed its 7 nets without DRT-0218, but the mouth was so full that it had 87 markers after 20 passes, against the first round's 32, and it was stopped there, since that base was being replaced. On such a base the second round can leave more markers than the first; the script then keeps the second round's wiring and warns (FLW-0978).

Routed base
-----------

The tile was routed with the halos, and its base route was cut from 64 to 40 passes (``DETAILED_ROUTE_END_ITERATION``), since the first try had kept its markers from pass 36 to 51 and its later passes took up to 10 minutes each.
Both routed bases were timed by ``scripts/flat_timing --results DIR --compare-views`` with the partitions' ECO layouts, the views column as the tile's sign-off times it.

.. list-table::
   :header-rows: 1

   * - Routed base of the tile
     - tile views clock record
     - first try of this run
     - this run
   * - global route, wires over capacity after repair
     - 744
     - 670
     - 610
   * - detailed route, passes and markers left
     - 64, 0
     - stopped at 51, 7
     - 40, 1
   * - setup and hold at SS on the views (func)
     - -25.6, -40.3 ps
     - not timed
     - -40.3, -74.9 ps
   * - flat setup at SS (func), worst and total
     - -0.9, -1.8 ps
     - not timed
     - -36.5, -56.7 ps
   * - flat hold at SS and FF (func), worst
     - -40.3, -47.1 ps
     - not timed
     - -74.9, -50.5 ps
   * - flat hold at SS and FF (shift), worst
     - -40.3, -47.1 ps
     - not timed
     - -74.9, -50.5 ps
   * - one-cycle and return-path reserves (flat)
     - 684.7, 825.8 ps
     - not timed
     - 694.7, 826.5 ps
   * - spare rule (``scripts/spare_rule``)
     - fail on the ECO layout: 11 cells beyond 25 um, 2.00% area
     - not run
     - pass: 0 cells beyond 25 um, 2.33% area

The marker left is one M5 short at ``u_bank2``'s north-west corner, where the bank's north-edge pins keep M5 free of the halo::

  Short net:u_out_queue.u_snoop.head[21] net:u_return.expander_chain[223] (185.424, 283.861) - (185.448, 284.195) on Layer M5

Setup and hold on the base read worse than on the last base, on the views and flat alike, so the difference comes from the tile and not from the views; the ECO stage repairs both (its first repair inserted 107 slew buffers and 156 hold buffers). The worst base paths were not read in this run.

.. image:: sf_slice_halo_base.png
   :width: 480

The routed base of this run (``base/6_final.gds``, drawn by ``flow/scripts/gds_image.py``).

ECO stage, first pass
---------------------

The ECO stage's first repair inserted 107 slew buffers and 156 hold buffers and sized 8 cells, and its route (40 passes, after a new global route of the tile) moved 1,765 nets, 1,129 of them neighbours. It ended with 3 markers, against 6 in the first pass of the last tile, and none between two nets::

  [WARNING FLW-0973] the detailed router left 3 violations, at most 10 accepted, in eco/eco_route_drc.rpt
  Short         obstruction net:u_return.expander_chain[207]  (185.544, 284.000) - (185.562, 284.050) on Layer M3
  Short         obstruction net:net8183                       (185.724, 284.000) - (185.742, 284.050) on Layer M3
  Metal Spacing obstruction net:u_return.queue_west[3]        (173.714, 280.791) - (173.731, 280.809) on Layer M2

All three are wires of the top against routing obstructions at the mouth between ``u_bank1`` and ``u_bank2``, at the height of the banks' north edges; no two nets touch. Which obstruction each one meets (a halo strip or a bank's own) was not read, and LVS was not run on this layout.
The second repair, on the parasitics extracted after the first, found 31 slew misses (8 buffers) and inserted 18 hold buffers, and ended at +9.3 ps of setup and +5.2 ps of hold on the views before its route.

Not run or not judged
---------------------

- The ECO stage's second route ended with 1 marker after 40 passes, an M5 short between two nets at ``u_bank2``'s north-west corner, where the banks' pins keep M5 free of the halo; LVS is expected to see it. Its layout's threshold swaps and GDS were still running when this record was written, so the tile's sign-off, LVS, flat timing of the ECO layout, revision B's tile on this base and the project's other scripts on this tile were not run, and ``signoff/pending`` keeps the last judged ECO layout's figures for them::

    Short net:_01434_ net:u_return.queue_west[55] (185.424, 283.813) - (185.448, 284.214) on Layer M5

- The halos were judged on one global and detailed route of a copy of the first try's database and on this run's base route, not yet through the ECO route.
- The new messages FLW-0913 to FLW-0915 are information only; no guard was added.
- The tile's sign-off power figure of the last run (5.93 mW in ``runs/signoff.csv`` against 146.45 mW in the release) equals the top's own cells (about 4.1 mW) plus remap's own run (1.80 mW), with no bank power. Sign-off adds each hardened block's power from that block's own run, and the bank's sign-off was run again only after the tile's, because the bank's ECO stage had rerun; an earlier tile report on disk shows the same split (5.62 mW, of which 1.80 mW macros). The banks' figure (35.2 mW each) is in their finished run now, so the tile's next sign-off should read about 146 mW again; that was not run here.

.. image:: sf_slice_halo_eco.png
   :width: 480

The tile's ECO layout of this run (``eco/6_final.gds`` after both passes, drawn by ``flow/scripts/gds_image.py``), not yet judged by sign-off.
