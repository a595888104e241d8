Snoop-filter slice floorplans
=============================

Each partition's outline is derived from its own synthesised area, and the tile from the partitions' real outlines.

Bank floorplan
--------------

The bank is a column of SRAM reads feeding one strip of logic.
Every lookup enters on the north edge, reads all six SRAMs, and leaves as a result on the same edge.
We therefore stand the six SRAMs in two columns of three with their pins facing a logic strip between them, and leave a band of full-width rows along the north edge for the input and result registers next to the pins.
The tag SRAMs head the columns, next to that band, because the tag compare is the first use of the read data.
The presence SRAMs sit below them, so that the 512 presence bits of the eight ways meet the way mux and the SEC-DED decoder in the middle of the strip.
The fakeram has its pins on its west edge, so the west column is mirrored (``MY``) and the east column is not.

Outline
~~~~~~~

The outline is derived from the synthesised netlist before the floorplan step (``flow/scripts/bank_outline.tcl``). The figures in this section come from the bank placement run (``runs/2026-12-20-bank-placement.rst``, commit 7a04e89):

- every plain flop is counted as the scan flop that replaces it at the floorplan (``DFFHQNx1`` 0.292 um2, ``SDFHx1`` 0.365 um2),
- the spare clusters add 2% of the cell area,
- the die is two SRAMs, 2.28 um at each outer edge and a 40 um strip wide, 78 um, so that four banks and their gaps fill the tile,
- the height brings the core to 53% utilisation with the SRAMs counted, in whole microns, and never below the height of a column.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesised cells, of which flops
     - 20,515 and 3,568
   * - cell area after synthesis
     - 2,768.0 um2
   * - scan flop growth
     - 260.1 um2
   * - spare allowance
     - 60.6 um2
   * - six SRAMs of 16.72 x 84.00 um
     - 8,426.9 um2
   * - core area needed at 53%
     - 21,728 um2
   * - die
     - 78.00 x 284.00 um
   * - core, 0.54 um inside the die and on the site grid
     - 76.90 x 282.69 um
   * - utilisation of the core at the outline
     - 53.0%
   * - utilisation after placement, with taps, spares and port buffers
     - 53.8%

The SRAMs lie flush with the west, east and south core edges, where a halo would only waste rows, so the 2.28 um outer edges of the width go to the strip.
Each column takes 260.64 um of the height, and a band of 22 um of full-width rows remains at the north end.
The strip is 43.46 um wide between the SRAM edges and 39.14 um between their halos.

Keep-outs and pins
~~~~~~~~~~~~~~~~~~

- Each SRAM has a halo of 2.16 um in which no row is made, which leaves room for its M4 pins to be reached from the strip.
- The SRAMs in a column are 4.32 um apart, so their halos meet and no narrow rows form between them.
- All 219 signal pins are on the north edge on M5, at least two tracks (96 nm) apart. The placer orders them within four regions after a first placement without pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Region (um from the west edge)
     - Reason
   * - ``rs_presence``, ``rs_live``
     - 0 to 8
     - they go west to ``sf_remap``
   * - ``lk_*``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``init_done``
     - 8 to 65
     - the lookup bus comes from the scheduler above the bank
   * - ``scan_in``, ``scan_out``
     - 65 to 70
     - east of the notch corner in every bank
   * - other ``rs_*`` fields
     - 70 to 78
     - they go east to the snoop and response queues

The partition routes on M1 to M6.

Lanes for the top
~~~~~~~~~~~~~~~~~

The bank's own routing leaves M6 almost empty: on its routed layout of the clean rebuild (commit 9bb1850) M6 carries 0.1 to 4% of its tracks at any height and M4 9 to 17% (tile lanes record, ``runs/2026-12-22-tile-lanes.rst``), while the tile's channel above the banks overflowed after the tree (tile return record, ``runs/2026-12-22-tile-return.rst``).
We therefore give the top the M6 tracks between the bank's M6 straps in the upper third of the bank, from y = 196 to 283 um (``PARTITION_LANES``):

- each gap between two strap pairs, less one M6 pitch from the straps on either side, is a lane 4.6 um tall across the core's width, 15 lanes from y = 201.4 to 281.6 um,
- after the grid is built, an M6 routing obstruction over each lane keeps the bank's own routing out (``partition_lane_blockages.tcl``),
- the bank's abstract cuts its M6 obstruction into strips that leave the lanes open, and the views step fails if any signal wire or via of the bank lies on M6 in a lane (``partition_views.tcl``, ``partition_lanes.tcl``),
- the top reaches a lane on M7, its own north-south layer, and its M6 supply straps stay in the channel and the gaps.

On the tile's tree database the lanes took the global route from 14,065 wires over capacity to 1,493, and setup on global-route parasitics fell to -191.7 ps before repair (tile lanes record, commit 0b0878a).
The lanes run under the bank's north band of registers and through it, so a top net that uses the highest lane drops about 8 um below the channel, and one that uses the lowest about 88 um.
Sign-off times the top with the detour, and the bank's timing view does not change, since no bank wire shares a lane.
The coupling between a top wire in a lane and the bank's M5 wires below it is in neither level's parasitics, which we accept because the lanes cover a third of the bank's height and the bank's M5 wires there are sparse.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows, M5 straps run north to south at a 2.7 um pitch and M6 straps east to west at 5.4 um.
With the platform's 5.4 um pitch on M5 the narrow rails dropped 1.4% under a dense cluster of the update logic, against the partition's limit of 1%.
At 2.7 um the same estimate (slow corner, the flow's default activity, no routing) gives 1.1% at that cluster and under 0.5% at all but 15 of the supply pins.
Sign-off's drop on the routed bank, at the workload's activity with 3 mW for each SRAM, is 0.16% (bank route record).
The SRAMs' supply bars run across them on M4, so each SRAM has its own M5 straps that join those bars to the M6 straps.
The M6 straps are the partition's supply pins, and the top joins them from M7.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

Every flop becomes an ``SDFH`` scan flop at the floorplan, with SE on ``scan_en``.
After global placement the spare clusters are added on a grid over the rows, and the four chains are stitched by position.
``flow/scripts/spare_cells.tcl`` picks the grid pitch so that the clusters reach 2% of the logic area, and never coarser than 25 um.
The bank gets 66 clusters at a 15 um pitch, 2.1% of the logic area at placement and 1.82% after the tree and routing added about 2,500 hold buffers, and every logic cell has each spare type within 15.7 um.
Each chain takes a quarter of the flops from west to east, runs south through the first half of its band and back north through the second, and so starts and ends near the north pins.
The chains hold 908 or 909 flops, spare flops included, all on ``clk``.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The tree is built as *Snoop-filter slice plan*, section Clock trees, describes, with the six SRAM clock pins on the nearest ungated leaves, 4 to 16 um from their flops.
Global routing leaves M3 the fullest layer at 37% and M6 almost empty, and the detailed router is clean after seven passes.
The figures are in the bank route record (``runs/2026-12-20-bank-route.rst``): latency 340 ps and skew 76 ps in sign-off, 55.3% utilisation with the SRAMs, 0 router markers and 0 DRC violations.
Two leaves of the ``store_clock`` branch drive flops 120 um from their buffer, and the spare flops beside the SRAMs share leaves with the SRAM clock pins, which leaves 12 clock pins with 60 to 131 ps of slew at TT against 60 ps.

Remap floorplan
---------------

Remap holds no macro.
Its 128-entry bucket table and 64-entry core map are flops, and its select network is 64 AND-OR muxes that each pick one of 56 presence bits, so the partition is bound by wires rather than by cells.
A request enters on the east edge from the request queue, is hashed and looked up in the bucket table and the core map, and leaves one cycle later as a lookup on the south-east corner towards the scheduler, or as remap's own response on the east edge.
The presence vector comes up from the banks on the south edge, and the expanded target vector leaves on the east edge for the snoop queue.

Outline
~~~~~~~

``flow/scripts/remap_outline.tcl`` derives the outline from the synthesised netlist with the bank's rules for scan flops and spare cells, at 50% utilisation.
Remap shares the tile's north band with the mesh stop, so its die is 60 um tall like the notch, and its width follows from the area.
The die is rounded up to whole microns, and the core is trimmed to whole sites and rows.
The figures in this section come from the remap route run (``runs/2026-12-20-remap-route.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesised cells, of which flops and clock gates
     - 17,992, with 1,844 and 192
   * - cell area after synthesis
     - 2,091.5 um2
   * - scan flop growth
     - 134.4 um2
   * - spare allowance
     - 44.5 um2
   * - core area at 50%
     - 4,541 um2
   * - core, trimmed to sites and rows
     - 77.868 x 58.860 um
   * - die, with 0.54 um on each side
     - 79 x 60 um
   * - utilisation of the core at the outline
     - 49.5%

*Snoop-filter slice plan*, section Floorplan, estimated 58 x 58 um.
The synthesised remap needs a third more area, and a square of that area (69 x 69 um, the first placement) stood 9 um taller than the mesh stop and deepened the channel under it to 21 um.
At 79 x 60 um every channel stays at 12 um, and the tile's west leg widens by 21 um instead.

Pins
~~~~

Remap's north and west edges lie on the tile's edges, where the top cannot reach a pin from its own area.
Every pin that the top wires to therefore sits on the east or south edge, and the west edge holds only the scan and test pins, which face the slice's own pins beside remap.
Pins on the vertical edges are on M4, and pins on the horizontal edges are on M5.
The placer orders the pins within each range after a first placement without pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Range (um)
   * - east
     - ``hand_*`` (67)
     - y = 32 to 59
   * - east
     - ``clk``, ``rst_n``
     - y = 29 to 31
   * - east
     - ``mr_*`` (43)
     - y = 18 to 28
   * - east
     - ``tgt_vector`` (64)
     - y = 1 to 17
   * - south
     - ``lk_*`` (73)
     - x = 60 to 78
   * - south
     - ``ret_*`` (64)
     - x = 19 to 59
   * - south
     - ``cfg_*`` (80)
     - x = 1 to 18
   * - west
     - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - y = 20 to 40

The register access takes the west end of the south edge because the ring enters the tile just below remap's south-west corner.
The partition routes on M1 to M6.

Placement
~~~~~~~~~

The placer puts the bucket table in the north half, mixed with the lookup and readback muxes that read it, and the select network in the south-east between the presence inputs and the target outputs.
The core map forms a band between the two, since it feeds both.
The plan put the bucket table at the east edge and the select network in the middle.
A fence for the table's 1,280 cells at the east end of the north half did move the table there, but it parted the flops from their muxes.
Global placement then had 35 overflowing routing tiles instead of 3, and the worst slack fell from 55 to 34 ps for 3 ps more on the one-cycle stage.
We therefore place remap without guidance.
At 79 x 60 um the cells are spread to an even density of 0.52, because at 0.60 the detailed router stalled on M2 and M3 (remap route record), and the global router's capacity on M2 and M3 is cut further so that the long select wires go up to M4 to M6.

The placer's own buffering leaves each wide select net (the bucket number, the requester's core, the register address) as a chain of buffers along its Steiner tree, which cost up to 400 ps on the one-cycle stage.
``flow/scripts/remap_post_global_place.tcl`` therefore runs timing repair with a 60 ps margin after the spare cells, scan chains and port buffers are in, which takes about 10 s.
The chains are upsized rather than rebuilt, so ``hand_core`` still passes 17 buffers, 384 ps in all, before the core map's mux.

.. list-table:: Setup slack after detailed placement at 69 x 69 um (commit c4a2818), slow corner, ideal clocks
   :header-rows: 1

   * - Paths
     - Worst slack (ps)
   * - every endpoint (total negative slack 0)
     - 55.6
   * - one-cycle stage, ``hand_*`` to the lookup register
     - 65.0
   * - return path, ``ret_*`` to the expander input register
     - 207.4
   * - expander input register to the snoop-target register
     - 339.2
   * - lookup register to ``lk_*`` and ``mr_*``, against 200 ps
     - 55.6

SLVT cells were 20.8% of the total there, and are 19.3% of the routed remap.
After routing, sign-off gives +29.3 ps of setup slack at SS and +2.3 ps of hold at FF (remap route record); the one-cycle stage has not been measured on its own since.

Power grid, spare cells and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the bank's without the SRAM straps: M1 and M2 rails, M5 straps at 2.7 um and M6 straps at 5.4 um, with the M6 straps as the supply pins.
Sign-off's static drop on the routed remap is 0.11%.
The 48 spare clusters sit at an 11 um pitch, 2.15% of the logic area at placement and 1.87% after routing, and every logic cell has each spare type within 12.4 um.
The scan pins are on the west edge, so the chains are stitched with ``SCAN_PIN_EDGE = west``.
Each chain takes a quarter of the flops from south to north, runs east through the first half of its band and back west through the second, and holds 473 flops.

Tile floorplan
--------------

The tile is built on its partitions' abstracts, so its outline follows from their sizes and from the mesh stop, a 260 x 60 um hard block of the neighbouring tile in the north-east corner.
Every long wire between the west and east parts of the slice runs through the channel below the notch corner or through the lanes that the banks leave open on M6 (Lanes for the top, below), because the partitions route up to M6.
The floorplan therefore keeps that channel as short and as empty as the partitions allow.

Outline
~~~~~~~

``flow/scripts/top_outline.tcl`` reads the partitions' sizes from the synthesised netlist and derives the tile with these rules:

- the four banks stand on the south edge, ``u_bank0`` to ``u_bank3`` from west to east, behind a 6 um gap for the ring and at least 4 um apart,
- a channel of at most 12 um runs above the banks, measured to the mesh stop's own edge, and the 1 um kept clear under the mesh stop lies inside it,
- remap sits in the north-west corner, at most 12 um west of the mesh stop and 12 um above the banks, with a 2 um strip free along the tile's west edge,
- a remap too wide for that widens the tile, and the gaps between the banks take up the extra width,
- the height is rounded down to whole rows and remap's place to the 48 nm track pitch, so that no channel grows past 12 um,
- the rows start two rows above the south edge, so that the lowest rail in the gaps keeps its vias inside the die.

The figures come from the tile channel run (``runs/2026-12-21-tile-channels.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``sf_bank``, ``sf_remap``
     - 78 x 284 um, 79 x 60 um
   * - tile
     - 353.052 x 355.860 um
   * - mesh stop (notch)
     - from (93.052, 295.860) to the north-east corner
   * - banks, lower left
     - x = 6, 95.664, 185.328 and 274.992 um, y = 0
   * - remap, lower left
     - (2.064, 295.824)
   * - ring gap, gaps between banks
     - 6 um, 11.664 um
   * - channel under remap, under the mesh stop (clear band included), between remap and the mesh stop
     - 11.824 um, 11.860 um, 11.988 um
   * - tile area, partitions, channels and gaps
     - 110,037 um2, 93,348 um2, 16,689 um2

Remap came out at 79 x 60 um against the 58 x 58 um of *Snoop-filter slice plan*, section Floorplan, so the tile is 23 um wider than planned and its north band 60 um tall, as planned.
The first placement of the tile had a 69 x 69 um remap, which deepened the channel under the mesh stop to 21 um.
Rounding the tile's height up to whole rows had also left remap 13.02 um above the banks and 12.05 um from the mesh stop, and the channel under the mesh stop was later measured to the band's edge rather than the mesh stop's, which left it 12.94 um; all three are now within 12 um.

The plan put remap flush with the tile's west edge, where the test pins beside it could not be reached, since remap obstructs M1 to M6 right up to its edge.
The 2 um strip carries the wires from those pins to remap's own scan pins and down to the channel.
Rows are cut back beside and above remap, since a sliver of rows north of it drew the port buffers of the west-edge scan pins and a spare cluster, which the detailed placer could not legalise there (DPL-0036).

Mesh stop
~~~~~~~~~

The die is the tile's bounding box, and the notch is kept free inside it in three ways:

- the rows under the notch and under the 1 um band below it are cut back to the notch's west edge, so that no tap, endcap or cell is made there,
- a hard placement blockage covers the notch and the band,
- M1 to M7 are obstructed over the notch, which also keeps every power strap out of it.

Pins on the notch's edges lie on the tile's side of the edge, and the router reaches them from the channels.

Pins
~~~~

Pins sit on the edges that *Snoop-filter slice integration notes*, section Pins, gives them.
Each group is spread evenly over its stretch of edge, on every other track or wider.
On the mesh stop's west-facing edge the clock, the reset and the request link run north from the channel.
On its south-facing edge the snoop link starts at the notch corner, next to remap's target outputs, and the response link takes the east end, above ``u_bank3``.
The two links share the whole edge in proportion to their pin counts (130 and 66), so that each queue is placed bit by bit under its own pins.
They used to be packed over the 38 um next to the corner, which drew both queues into that corner and down the gaps on either side of ``u_bank1``, while the channel under the rest of the mesh stop was held empty (``runs/2026-12-21-tile-route.rst``).

Wire budget
~~~~~~~~~~~

The banks obstruct M1 to M5 and most of M6, and the top's only layer above them, M7, runs north to south, so every east-west wire of the top runs in the channel above the banks, on M2, M4 and M6, or in the banks' M6 lanes, which it reaches on M7.
The channel is 11.86 um tall under the mesh stop, where the notch corner and the two cuts over ``u_bank1`` and ``u_bank2`` are the narrowest points of the tile.
``flow/scripts/top_wire_budget.tcl`` counts, at global route, the nets whose guides cross each cut, by bus, against the tracks that the global router may use there after the supply straps and the layer adjustments.
``make top-review`` prints it for any stage, and the global-route stage prints it for the layout that is routed.

A cut through the channel at the notch corner is crossed by at least these nets, wherever the top's logic stands:

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Why it crosses
   * - lookup bus to ``u_bank1`` to ``u_bank3``
     - 77
     - it leaves remap west of the corner
   * - presence vector and live index to remap
     - 62
     - banks east of the corner return them
   * - other return fields of ``u_bank0``
     - 67
     - its result pins lie west of the corner, the queues east of it
   * - target vector and misroute fields from remap
     - 107
     - remap's outputs, bound for queues under pins east of the corner
   * - total
     - 313
     - 64% of the 486 usable tracks

The usable tracks at the corner are 120 on M2, 222 on M4 and 144 on M6.
The clock tree, the scan chains and the queues' own control add about 80 nets, and the cells in the channel take M2 for their pins, so the corner is within 25% of full before any net detours.
Measured on the tile's layouts (tile channel record, ``runs/2026-12-21-tile-channels.rst``, commit 264ee21, and the tile route record's ``make signoff`` layout at 9bb1850):

.. list-table:: Nets across each cut, with the share of usable tracks
   :header-rows: 1

   * - Cut
     - Earlier tile, after the tree
     - Links spread, placement
     - Links spread, after the tree
   * - notch corner
     - 473 (89%)
     - 411 (85%)
     - 441 (91%)
   * - middle of ``u_bank1``
     - 524 (97%)
     - 455 (92%)
     - 458 (93%)
   * - middle of ``u_bank2``
     - 295 (55%)
     - 448 (91%)
     - 470 (95%)
   * - middle of ``u_bank3``
     - 159 (29%)
     - 318 (65%)
     - 371 (75%)
   * - mouth of the gap west of ``u_bank1``
     - 586 (94%)
     - 305 (49%)
     - 375 (60%)
   * - global route, wires over capacity
     - 6,459
     - 310
     - 9,106

The earlier tile's channel was 12.94 um tall, with about 10% more tracks.
Spreading the links moved the load off the gaps beside ``u_bank1`` but spread it along the whole channel, and the tree added clock nets and hold buffers to a channel that was already near its limit, so the tile still overflows after the tree.
The measured loads exceed the inherent 313 nets at the corner by the scheduler's cells east of the corner (up to 144 lookup nets), by result fields that run west to the return bus's merge and back east to the queues (up to 201 return nets over ``u_bank2``), and by the misroute fields that run the whole channel to the response queue.
A 12 um channel therefore cannot carry the tile's traffic with the queues in it, and the next step changes what feeds it, for example feedthroughs in the banks' north band.

The return bus now merges each field towards its readers (tile return record, ``runs/2026-12-22-tile-return.rst``), which took the return nets over ``u_bank2`` from 201 to 164 after the tree.
The overflow after the tree still rose to 14,065 wires, with 481 nets (98%) over ``u_bank1``, because the scheduler and the snoop queue landed across other cuts.
A lookup bus for each bank would save up to 70 nets at remap's edge and the corner, but only with each queue held over its bank, and global placement diverged whenever the queues were held.
So the load stays above 90% wherever the placer puts the units, and what feeds the channel must change.

Power grid
~~~~~~~~~~

The channels carry the partitions' own grid: M1 and M2 rails, M5 straps north to south and M6 straps east to west, both at a 5.4 um pitch.
VDD and VSS straps 0.544 um wide on M7 cross the whole tile every 10.8 um, over the partitions too.
They are the tile's supply pins, to be fed from the die's bumps, and they join each partition's M6 supply pins through V6 arrays.
Those arrays, and the ones from M6 to M7 in the channels, use a cut pitch of 0.34 x 0.08 um, because pdngen's default leaves the V6 cuts closer than the DRC deck allows.

The M7 straps are sized for 2% of drop, which the top may take of the 3% budget.
At an estimated 1.1 W/mm2 for the tile (72 mW of SRAM and about 50 mW of logic over 0.11 mm2) each strap carries the current of a 10.8 um column, 17 uA per um of length.
With 0.4 ohm per square on M7 and feed points every 50 um along a strap, the drop along it is at most 17 uA/um x (50 um)^2 / 8 x 0.74 ohm/um, about 4 mV or 0.6% of 0.7 V.
The bump positions are not known yet, so the drop check has no power sources yet, and the logic power is an estimate until the partitions' power runs exist.

Placement
~~~~~~~~~

The figures below come from the top placement run (``runs/2026-12-20-top-placement.rst``, commit 6fd444c).
The top's own logic is 13,444 cells after synthesis, 4,547 of them flops, and 2,732 um2 after detailed placement with its scan flops, 77 spare clusters and port buffers.
That fills 20% of the 13,513 um2 of rows in the channels and gaps.

The placer puts each unit where the plan wants it without any guidance:

- the request queue in the channel between remap and the mesh stop, beside its pins,
- the scheduler and the bank queues at remap's south-east corner,
- the snoop and response queues east of the notch corner, along their pins,
- the return path's OR along the banks' north edges, under the queues,
- the ring node and the registers at the west end of the channel, beside the ring pins.

That placement had a 21 um channel under the mesh stop, and the steering that followed it (a low density held in the channel east of ``u_bank2`` and both links' pins packed at the notch corner) drew both queues into the corner and down the gaps beside ``u_bank1``, whose nets then crossed the bank (``runs/2026-12-21-tile-route.rst``).
The placement is now steered by the data flow alone:

- the snoop and response links are spread along the notch's whole south-facing edge, so that each queue is placed bit by bit under its pins, and the channel under the mesh stop takes the queues' cells,
- partial placement blockages hold global placement to 5% in the gaps and the ring strip more than 60 um below the channel, and are removed before legalisation, and the few cells left there are lifted to that depth,
- the placement density is 0.45,
- the return bus is merged towards its readers in kit OR cells (``sf_return_merge``): the expander's fields, the error flags and the set from the east towards remap, and the queues' fields from both ends towards ``u_bank2``, so that no field crosses a cut twice (plan, section RTL freeze).

Routability-driven placement is left off, because it inflated the cells at the notch corner until the placer diverged (overflow rising from 0.3 to 0.87, wirelength growing 25-fold), and the channels are judged by a global route instead.
``make top-review`` times the placement, routes it globally, counts the wires across the notch corner and draws the cells by unit.

.. list-table:: First placement, slow corner, functional mode, ideal clocks, partitions by their models
   :header-rows: 1

   * - Item
     - Global placement
     - Detailed placement
   * - worst setup slack, total negative slack
     - 191.5 ps, 0
     - 192.9 ps, 0
   * - worst hold slack at the fast corner
     - 7.3 ps
     - 7.2 ps
   * - lookup path, remap to ``u_bank3``, slack and the top's part
     -
     - 467 ps, 338 of 470 ps
   * - return path, ``u_bank3`` to remap, slack and the top's part
     -
     - 480 ps, 304 of 420 ps
   * - global-route overflow
     - 1,799
     - 0
   * - nets across the notch-corner cut, of them on partition pins
     - 604, 371
     - 604, 369

The worst path ends at the response queue's credit counter.
Before the register-access fields into remap got their two cycles, remap's ``cfg_addr`` input was the worst endpoint at 71.2 ps, although the top reached it in 108 ps of its 450 ps share.
The overflow at global placement lies only where cells that are not yet legalised overlap the banks and the notch.

The cut through the notch corner runs across the 22 um of channel between the banks' north edge and the notch.
After detailed placement its 604 nets take 271 of the 460 M4 tracks, 173 of the 345 M6 tracks and 196 of the 614 M2 tracks there, before the platform's derating, and the global route has no overflow.
The 369 nets on partition pins compare with the 268 of the plan for two reasons:

- remap's width moves the corner to x = 83 um, and bank 0's eastbound return pins (x = 76 to 84 um) now lie almost all west of it, so those 71 fields cross the cut as in the plan's earlier layout,
- the presence vector and the live index are ORed over the four banks east of the corner, so bank 0's share crosses the cut twice.

The other 235 nets belong to the scheduler and the queues, which straddle the corner.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

Every flop of the top becomes a scan flop at the floorplan, except the four capture flops of the reset synchronisers, which keep their asynchronous clear.
After global placement the spare clusters are added on a grid over the channels and the gaps' mouths, from y = 220 um up, where the top's logic is, and the top's eight chains are stitched by position.
Below the mouths the gaps and the ring strip carry only the wires of the ring's output and of the partitions' scan ports on the south edge.
Their port buffers are moved up to 6 um below the channel, the output buffers sized to ``BUFx8``, and the long nets between buffer and pin are kept from repair, so that no cell stands where no spare cell could reach it and no spare flop stands where no working flop shares its leaf.

- The clusters are sized for 2.8% of the logic area at placement. The tree, its repair and the ECO stage add about a fifth to the logic area afterwards, and the sizing counts each cluster's tie cell, which the spare rule leaves out, so clusters sized for 2.5% ended at 2.00% (tile views clock record). The 79 clusters now sit at a 13 um pitch, 2.88% of 2,719 um2 at placement (tile halo record).
- Chains 20 to 26 hold the ``clk`` flops, 637 to 639 each, and chain 27 the 169 ``ring_clk`` flops (scan shift in the tile sign-off record).
- Each chain runs out from its pins on the west edge beside remap and back, and each synchroniser's second stage follows its first stage directly.
- After the clock tree each chain keeps its flops but is stitched again leaf by leaf, latest leaf first (below).

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

Below the channel the banks cut the tile into columns, one for each gap, which the channel and the banks' M6 lanes join.
The top routes on M1 to M7 and the banks obstruct M1 to M6 outside their lanes, so a wire between two gaps must climb one gap and cross in the channel or a lane, and the steps below keep such wires few.
The placer and the tree builder both measure a net by its bounding box, which runs straight over the bank, so the clock tree and the routing steps keep each net within one column where they can:

- Before the tree every clock gate whose registers stand in more than one column gets a copy for each further column, placed among those registers, with the same clock, enable and test enable (``top_pre_cts.tcl``). The ECO stage later moves each gate's test enable to the scan enable net of its nearest register (see the ECO stage below).
  Without this the snoop queue's entry clocks, whose registers fill both gaps beside ``u_bank1``, got leaves that crossed the bank.
- Tree cells that the tree builder puts below the gaps' mouths are lifted to the mouth before the partitions' clock pins are balanced (``top_post_cts.tcl``), as the placer's cells are. The tile of the tile views clock record had eleven tree cells up to 97 um below the channel, below every register and spare cluster, 25 to 46.5 um from the nearest spare; the tile of the tile halo record lifted 58.
- The spare flops are hung on the leaf of the nearest working flop, where the distance between two columns is taken through the channel (``top_post_cts.tcl``).
  No repeater is put on a leaf for them, since it would delay that leaf's working flops as well.
  The tile built by ``make signoff`` at 9bb1850 hung 35 spare flops from the deep gaps more than 60 um from their leaf and buffered every long clock net for them, which put 78 repeaters on trunks and working leaves and gave 257 ps of port skew (tile route record).
  With the spare clusters kept to the rows where the logic is, 2 spare flops hang more than 60 um from the nearest flop of their leaf (tile channel record, commit 264ee21).
- The chains, stitched by place before the tree, had neighbours on leaves up to 200 ps apart, and hold repair needed about 5,600 buffers on their shift paths.
  Each chain is therefore stitched again by leaf, latest leaf first, with leaves within 15 ps of each other taken in order of place (``top_scan_order.tcl``).
  A shift path then never runs into a much later clock, and the chains' wire fell by about 45%.
- A signal net with pins low in two gaps gets a buffer in the channel above each gap but the driver's (``top_bridges.tcl``), so that each branch runs along one gap and the channel.
- The repair after the tree runs in a session of its own (``top_cts_repair.tcl``), on the database that the tree stage wrote, because a repair in the tree stage's own session stopped on a stale pin (ORD-2018) after the hooks' netlist edits, while the same database repaired cleanly once loaded afresh.
- Registers that the tree builder leaves on a net of its trunk get a leaf buffer of their own, placed among them (``top_post_cts.tcl``). The ring request synchroniser stands 80 um west of the nearest tree buffer, and with the spare flops beside it read 245 ps of clock-pin slew at TT on such a net (tile closure record).
- The tree builder sizes its buffers against the kit's 320 ps, while sign-off allows 60 ps at a clock pin at TT. The tree repair sizes up each tree buffer whose clock pins read over 45 ps at SS on the placement estimate (``CLOCK_PIN_SLEW``), where the routed tile had read up to 78 ps at TT on gated leaves (tile closure record, commit 9a58f32). On the tile rebuilt with it the worst clock-pin slew was 90.5 ps at TT on 11 snoop queue words, whose leaves the estimate read under 45 ps (tile reference record, ``runs/2026-12-22-tile-reference.rst``, commit 501fd57).
- Every session after the tree reads its stage's parasitics before the level's constraints, and again after them for the port loads, because the port budgets take their reference register from the clock arrivals as the constraints are read. Read the other way round, the ECO stage picked its reference on unloaded wires and read the request link's hold 45 ps better than sign-off (tile reference record, on the tile of commit 9a58f32).
- Slew, capacitance, fanout, setup and hold are repaired again on global-route parasitics, with an incremental route after each repair (``top_global_route.tcl``), and the ECO stage on the routed tile inserts and sizes buffers before its threshold swaps (``eco_repair.tcl``).
  The detailed router is given the whole patched database (``eco_route.tcl``). It keeps every wire without a violation, so it routes the nets that the repair changed and moves only the neighbours they meet. On the bank 238 nets changed their wiring, 143 of them neighbours (bank ECO record).
  The repair estimates the nets that it creates from their pins' places, and frees the kit's hold delay cells for the hold repair only. On the tile it runs a second time on the parasitics extracted after the first, because the router takes the new nets round the channel's crowded cuts.
  A route that stops on a pin of a kept net for want of an access point (DRT-1231) starts again with that net unrouted (``eco_unroute.tcl``), because the pin access step need not give the point where the kept wire lands.
  Before each repair the tile moves every clock gate's test enable (``SE``) to the scan enable net of the nearest scan flop that the gate clocks, and removes the buffers that this leaves without a load (``top_eco_pre_repair.tcl``). Taken from the gate that they were copied from, the column copies' test enables reached them on branches of about 150 um through the channel, which the buffer repair split beside the old driver and the ECO route then laid out afresh, at 421 to 527 ps of slew at SS depending on the layers it chose. On the tile's base layout 85 gates moved and 7 buffers were removed, and the worst test enable reads 71.7 ps at SS (test enable record).
  The tile then estimates its parasitics again and reads the extracted ones over them, since removing the fillers and locking the cells leaves nets that the buffer repair refuses (EST-0104).
  The tile's hold repair gives its ``clk`` inputs extra margin (``ECO_INPUT_HOLD_MARGINS``): 40 ps on the scan inputs and 8 ps on the link inputs. Flat timing of the slice takes as the inputs' reference the register nearest the mean of every register, the partitions' included, and on the credit loop layouts it read those inputs' hold 38.6 ps lower at SS and 7.6 ps lower at FF than the tile's own timing, so the tile met hold and the slice missed it by up to 1.1 ps (4.8 ps in revision B). The margins cost 79 hold buffers, and flat timing then passes in both modes (input hold record).
  The tile's repair and threshold swaps keep 25 ps of setup margin (``ECO_SETUP_MARGIN``, 2 ps in the bank). Revision B's route moves about a dozen neighbouring nets of the nets it changes, and a metal-only revision cannot swap thresholds, so the margin must come from the base. On a layout with 2 ps of margin, one moved net cost 19 ps and revision B's flat setup read -13.6 ps (test enable record).
  The tile's ECO route accepts up to 10 router violations (``ECO_ROUTE_VIOLATIONS``), so that its repaired layout reaches sign-off, which reports each one. It leaves 4: two M6 shorts at remap's east edge, where the route jogs on M6 between the M7 tracks over remap's edge, and two spacing markers at ``u_bank2``'s north-east corner. Blocking V6 or the edge M7 tracks along the partitions' east and west edges left 8 and 39 (tile ECO record, ECO stage at commit f61169e, blockage trials at 9e0271e).
  The stage then fails on any net left without a wire (``eco_finish.tcl``) and leaves spacing and end-of-line rules to sign-off's routing and DRC checks, because ``drt::check_drc`` reports markers there that sign-off does not (335 over the whole ECO-routed bank, 6 of them on nets that the route changed, where sign-off's routing and DRC checks pass).
  An earlier scratch layout that held every other net as special wiring was dropped, because the router checked no corner spacing or end of line against held wiring and each round left new violations beside it.
- A partition's abstract obstructs M1 to M6 only over its core, which leaves a band between the core and the outline open to the top's router: 0.54 um on the banks' west edges, 0.564 um on their east edges, 0.517 um on their south edges and 0.577 um on remap's north edge. Before its global route the tile closes each band and adds a 50 nm strip outside each edge, on M2 to M6 (``top_partition_halo.tcl``). A band wider than 1 um is an opening that the partition leaves on purpose (the banks' M6 lanes in their north part) and gets only the outer strip. Where an edge has pins on a layer (M5 on the banks' north edges, M4 on remap's east and west edges and M5 on its south edge), the strip on that layer covers only the two ends of the edge, up to 0.5 um short of the outer pins. The banks' east and west edges keep M6 for the lanes. The routes that decided this are in the tile halo record (commit ba93127) and the tile rebuild record (commit ef52d4b, bands closed at commit 882ea4e): with outer strips alone the last markers were top wires inside those bands, an M5 short 0.1 um inside ``u_bank2``'s west edge and three nets crossing remap along its north edge on M2.
- The tree's nets keep the default width and spacing, because the channel's tracks are the scarce resource there.

The first column comes from the tile floorplan run (``runs/2026-12-21-tile-floorplan.rst``), the second from the tile built by ``make signoff`` in the tile route run (``runs/2026-12-21-tile-route.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - clock nets that cross a bank
     - 33
     - 5
   * - clock gate copies
     - none
     - 41
   * - chain wire (placement estimate)
     - 94,309 um
     - 52,233 um
   * - hold endpoints after the tree, buffers to repair them
     - 2,480, about 5,600
     - 1,100, 873
   * - channel buffers
     - none
     - 53, on 53 nets
   * - global route, wires over capacity after 10 extra iterations
     - 18,001
     - 6,459
   * - detailed router's violations after 8 optimization passes
     - not routed
     - 1,564

The remaining overflow lies in the channel at the notch corner, where the lookup bus, remap's target vector, the return bus and the queues' own wiring meet, and on about 24 nets that the router takes straight over ``u_bank1`` because the channel above it is full.
The detailed router leaves almost all of its violations over ``u_bank1``, on nets from the gaps beside it to channel buffers and to ``u_return`` above the other gap, which it ran straight across the bank because the channel above it was full.
The next floorplan step is to take load off that stretch of channel, for example by splitting the snoop queue by bit between the two gaps, so that its write data needs no channel buffers.
