sf_slice from synthesis to GDS on the routed partitions
=======================================================

Command: ``make top-final top_CORES=12``, ``make top-eco``, then ``signoff run signoff/sf_slice.toml -j 12 --record``, on 2026-12-21.
The tile reads the partitions' views written from their routed databases. Remap's views were first written from its global-route database, whose abstract is the same as the routed one's (79 x 60 um, M1 to M6 obstructed, the same pins), so that the tile could start while remap was still in detailed routing. They were written again from remap's final database before the tile's last synthesis.

Outline and placement
---------------------

The new remap shape moves the notch corner to x = 93.052 um and widens the tile to 353.052 um::

  tile 353.052 x 356.940 um, mesh stop at 93.052 296.940, remap at 2.064 295.968, bank gaps 11.664 um
  channel 11.968 um under remap, 11.940 um under the mesh stop and 11.988 um between them

Three placements were stopped on the way:

- The first outline rounded the height up to whole rows, which left 12.21 um under the mesh stop; the height is now rounded down.
- The next one left remap 12.93 um above the banks and 12.04 um from the mesh stop, since remap's place was rounded to the track pitch the wrong way; both are now rounded towards the banks and the mesh stop, and ``scripts/utilisation`` passes every channel (11.66 to 11.99 um).
- Detailed placement then failed on a spare cluster and the port buffers of the west-edge scan pins (DPL-0036), which global placement had put in a 1 um sliver of rows above remap. Rows above remap are now cut back like those beside it.

With the routed partitions' timing models, the clocks are ideal before the tree while each partition's model carries its own insertion delay (bank 283 to 371 ps, remap 181 to 215 ps at SS).
The placer's timing-driven repair then chased paths 456 ps short that the tree would remove, so the flow's constraints give the partitions' clock pins a negative latency of those amounts until the tree is built.
Left free in the flow, ``scan_mode`` also timed the ring reset's bypass from ``clk`` into ``ring_clk`` registers as a synchronous path 1 ps long (-489 ps); the flow now holds it at its functional value, as both sign-off modes do.

Clock tree
----------

The tree builder balances the tile's registers against the partitions' models, and it clocks them about as late as the banks' insertion delay.
Remap's insertion delay is 170 ps shorter, and nothing offsets its clock pin, so paths from the top into remap lose that much and paths out of it gain it::

  [INFO RSZ-0094] Found 363 endpoints with setup violations.
       0* | ... | -524.213 | ... | u_remap/rst_n
    1500* | ... | -351.176 | ... | u_remap/rst_n
  [INFO RSZ-0046] Found 5571 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 5079 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Setup repair looped on the reset and hand-off paths into remap for over ten minutes, also with a cap on its passes, and hold repair stopped at the buffer limit with 480 ps left at ``u_regs.acc_error``.
This pass therefore builds the tree with no repair after it and none after global routing, so that the tile reaches routing and GDS and its sign-off run shows the misses in full.
The fix is a delay on remap's clock branch equal to the difference of the two insertion delays, or a remap tree padded to the banks' latency, before any repair.

Global route
------------

Without the tree's repair the tile went to global routing, which did not converge.
After three rounds of 30 extra iterations (about 20 minutes) it still had 4,946 overflowing edges, 11,441 wires over capacity, 98% of them horizontal, and the run was stopped there::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_out_queue.u_snoop.slot\[2\].entry_clk
  violation type: Horizontal congestion
        srcs: net:bank_txn\[25\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (256.5000, 276.4500) - (257.0700, 277.0200) on Layer -

.. list-table:: Overflowing edges by height, after the 25th extra iteration
   :header-rows: 1

   * - y (um)
     - Edges
     - Place
   * - 276 to 284
     - 540
     - the top rows of the banks, where the tile has no horizontal track below M7
   * - 284 to 296
     - 1,517
     - the channel under the mesh stop, x = 6 to 262 um
   * - 52 to 252
     - about 1,900
     - the gaps between the banks, 134 or 269 edges at each of a dozen heights

.. image:: sf_slice_first_pass.png

The picture is the tile's detailed placement in this pass: partitions in blue, the mesh stop's notch hatched, the top's cells in grey and the spare clusters in red.
The top's cells fill the channel under the mesh stop at the placer's density of 0.60, while the gap between ``u_bank2`` and ``u_bank3`` and the channel east of x = 262 um stay almost empty.

The first placement of the tile, with its 21 um channel under the mesh stop, routed globally without overflow.
At 11.94 um the same east-west traffic does not fit: the channel holds the snoop and response queues beside their pins on the notch's south edge, and every wire between the west and east halves of the slice.
The tile's horizontal layers are M2, M4 and M6, since M7 runs north to south and the partitions obstruct M1 to M6, so the channel's height sets its capacity.
This is review case R11 again, now measured: the 12 um channel under the mesh stop cannot carry that traffic with the queues in it.
The choices for the next pass are to move the snoop and response queues out of that channel into the empty gap east of ``u_bank2``, or to accept a wider channel, which misses the 12 um target; spreading the cells was tried below.

A second placement at a density of 0.30 instead of 0.60, from the same flow otherwise, was judged at global route and stopped there.
It spread the top's cells down the gaps between the banks, and the overflow followed them.

.. list-table:: Global-route congestion reports
   :header-rows: 1

   * - Density
     - Report
     - Wires over capacity
     - Edges
     - Where most of them lie
   * - 0.60
     - after the 25th extra iteration
     - 11,441
     - 4,946
     - y = 276 to 296 um, the channel under the mesh stop
   * - 0.30
     - after the 10th extra iteration
     - 11,559
     - 10,302
     - y = 200 to 260 um, the gaps between the banks

Spreading alone therefore does not free the channel, and the configuration keeps 0.60.
The east-west demand itself has to fall, by moving the snoop and response queues, or the channel has to widen.

Sign-off
--------

The tile has no routed database, so its whole sign-off run has not been made.
``signoff run signoff/sf_slice.toml -j 3 --only lock,design,bench,coverage,mutants,size,rtl,structure`` ran on the RTL and the synthesised netlist::

  PASS  size         2 of 2 items passed, 20 s
  PASS  bench        16 of 16 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 162 s
  PASS  mutants      2 of 2 items passed, 588 s
  ERROR rtl          error run: files.odb: there is no file build/flow/sf_slice/results/asap7/sf_slice/eco/6_final.odb

Flat timing (``scripts/flat_timing``) needs the tile's final netlist and has not run; run on what exists, it fails on the missing input, as it must::

  FAIL input: no final netlist of sf_slice at build/flow/sf_slice/results/asap7/sf_slice/eco/6_final.v

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (commit 6fd444c)
     - This pass
   * - tile (um)
     - 343.1 x 366.1
     - 353.1 x 356.9
   * - channel under the mesh stop (um)
     - 21.1
     - 11.94
   * - top's cells at synthesis
     - 13,444
     - 13,444
   * - spare clusters
     - 77, 2.9%
     - 78 at a 25 um pitch, 2.93%
   * - worst setup slack after the tree, before repair (ps)
     - not built
     - -524 (``u_remap/rst_n``)
   * - hold endpoints missed after the tree
     - not built
     - 5,571, worst -480 ps
   * - global-route overflow
     - 0
     - 11,441 wires on 4,946 edges, not converged
