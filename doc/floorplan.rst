Bank floorplan
==============

The bank is a column of SRAM reads feeding one strip of logic.
Every lookup enters on the north edge, reads all six SRAMs, and leaves as a result on the same edge.
We therefore stand the six SRAMs in two columns of three with their pins facing a logic strip between them, and leave a band of full-width rows along the north edge for the input and result registers next to the pins.
The tag SRAMs head the columns, next to that band, because the tag compare is the first use of the read data.
The presence SRAMs sit below them, so that the 512 presence bits of the eight ways meet the way mux and the SEC-DED decoder in the middle of the strip.
The fakeram has its pins on its west edge, so the west column is mirrored (``MY``) and the east column is not.

Outline
-------

The outline is derived from the synthesised netlist before the floorplan step (``flow/scripts/bank_outline.tcl``):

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
------------------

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

Power grid
----------

M1 and M2 rails follow the rows, M5 straps run north to south at a 2.7 um pitch and M6 straps east to west at 5.4 um.
With the platform's 5.4 um pitch on M5 the narrow rails dropped 1.4% under a dense cluster of the update logic, against the partition's limit of 1%.
At 2.7 um the same estimate (slow corner, the flow's default activity, no routing) gives 1.1% at that cluster and under 0.5% at all but 15 of the supply pins.
The SRAMs' supply bars run across them on M4, so each SRAM has its own M5 straps that join those bars to the M6 straps.
The M6 straps are the partition's supply pins, and the top joins them from M7.

Spare cells and scan
--------------------

Every flop becomes an ``SDFH`` scan flop at the floorplan, with SE on ``scan_en``.
After global placement the spare clusters are added on a grid over the rows, and the four chains are stitched by position.
``flow/scripts/spare_cells.tcl`` picks the grid pitch so that the clusters reach 2% of the logic area, and never coarser than 25 um.
The bank gets 66 clusters at a 15 um pitch, 2.1% of the logic area, and every logic cell has each spare type within 15.3 um.
Each chain takes a quarter of the flops from west to east, runs south through the first half of its band and back north through the second, and so starts and ends near the north pins.
The chains hold 908 or 909 flops, spare flops included, all on ``clk``.
