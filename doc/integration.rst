Snoop-filter slice integration notes
====================================

The slice is delivered as one hard block, ``sf_slice``, with four ``sf_bank`` and one ``sf_remap`` hardened inside it.
It fills an L-shaped tile of 330 x 360 um around the mesh stop, which the die places in the tile's 260 x 60 um north-east notch.
Its ports, flits, registers and behaviour are specified in *Snoop-filter slice interface*, and its design and floorplan in *Snoop-filter slice plan*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Requirement
   * - ``clk``
     - die mesh clock
     - 900 MHz (1.111 ns), the mesh stop's clock
   * - ``rst_n``
     - mesh reset, the same net as the mesh stop's
     - low for at least four ``clk`` cycles
   * - ``ring_clk``
     - register-ring clock
     - 100 MHz (10 ns), asynchronous to ``clk``
   * - ``ring_rst_n``
     - ring reset
     - low for at least four ``ring_clk`` cycles
   * - ``scan_en``, ``scan_mode``
     - tester
     - held at 0 in functional mode

The slice and the mesh stop release ``rst_n`` through separate synchronisers, so they can leave reset a cycle apart.
The parts around the slice must keep two rules:

- The mesh stop must grant no snoop or response credit until four ``clk`` cycles after its own reset release. A credit granted earlier can reach counters that are still in reset, and the link then runs a credit short for good.
- The ring master must send nothing until six ``ring_clk`` cycles after ``ring_rst_n`` is released, and it must have at most one access outstanding. The ring input has no ready or credit, so a packet sent by an upstream node that leaves reset a cycle earlier would be dropped and the ring would hang.

The mesh stop may grant up to 15 credits on each of the snoop and response links.
The request link runs at one flit a cycle if the mesh stop presents a flit within six cycles of the cycle in which ``req_credit`` is high.
A slower mesh stop lowers the request rate but is still correct.

Ordering
--------

The slice sends its snoops and responses in the order in which its lookups completed, and a lookup's response and its own snoop can leave in the same cycle (*Snoop-filter slice interface*, section Ordering).
Coherence also depends on the mesh, the cores and memory.
The message model checks them together with the slice, under the rules below (*Protocol models*, section Decisions).
With the mesh rule or either memory rule dropped, the model fails.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule
   * - mesh
     - For each core, snoops and responses arrive in the order in which they left the slice, across both links. A snoop and a response that leave in the same cycle belong to one lookup and can be delivered in either order.
   * - memory
     - A read or upgrade of a line is granted only after every snoop of that line that the slice sent up to and including the request's own has been answered, with any write-back applied.
   * - memory
     - The grant must not also wait for snoops of the line that the slice sent after the request, because the requester holds those until its grant.
   * - cores
     - A core answers every snoop, and writes modified data back to memory before it answers.
   * - cores
     - A core that holds no copy of the line answers that it holds nothing. This happens only while one of its own requests for the line still waits for its response.
   * - cores
     - After the response to its own read of a line, a core holds snoops of that line until memory's grant arrives.
   * - cores
     - ``EVICT_DIRTY`` leaves the core only after memory has accepted the write-back.
   * - cores
     - A ``READ_SHARED`` answered with ``MISS`` is granted unique, because the slice records the requester as exclusive.

Two cases show why the mesh must keep the order across both links.
In the first, the response to core A's unique read waits in the slice for a response credit, and core B's unique read of the same line then hits and snoops A.
If the snoop reached A before the response, A would answer that it holds nothing, and both cores would end up owners.
In the second, a back-invalidation of line X for core A waits for a snoop credit, and A's eviction of X misses and gets ``EVICT_MISS``.
If the response reached A first, A could read X again and then take the stale back-invalidation for a snoop of its new copy.
The slice holds the later flit back in both cases, and the mesh must not undo that.

The memory rule also covers a back-invalidation followed by a later request for the victim line, which misses in the slice and reads memory.
The slice has no snoop-completion input and cannot see when a snoop has been answered, so this rule is the system's to provide.
How the system meets it is an open integration item.

Boot sequence
-------------

1. Assert ``rst_n`` and ``ring_rst_n`` for at least four cycles of their clocks, then release them.
2. The mesh stop grants its snoop and response credits, no earlier than four ``clk`` cycles after its own release.
3. From six ``ring_clk`` cycles after the ring reset's release, the ring master reads ``CTRL`` until the read returns status 1 with bit 1 set. While the banks walk their 256 sets (256 ``clk`` cycles), every access returns status 2 and changes nothing.
4. Boot software writes ``SLICE``, ``BUCKET[0]`` to ``BUCKET[127]`` and ``CORE_MAP[0]`` to ``CORE_MAP[63]`` from the fuse map. Live indexes must be distinct and below 56 for live cores.
5. Boot software sets ``CTRL.enable``. The slice then grants its eight request credits, one a cycle, and requests can flow.

A mesh reset alone clears the slice's configuration and every mesh-domain register, so the sequence restarts at step 2.
A ring reset alone leaves lookups running. Its access in flight gets no response packet, and the ring master starts again six ``ring_clk`` cycles after release, repeating that access if it still needs it.

Pins
----

Pins on the vertical edges are on M4, and pins on the horizontal edges are on M5.
Coordinates are in um from the tile's south-west corner, for the 353.05 x 355.86 um outline of the current flow (tile channel record, commit 264ee21). The tile built by ``make signoff`` at 9bb1850 was 356.94 um tall, with its notch edge at y = 296.94 and both links packed over 38 um next to the corner.
Each group is spread evenly over its stretch, and the snoop and response links share the notch's south-facing edge in proportion to their pin counts.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west edge, at the channel (y = 284 to 295.8)
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_packet[55:0]``
     - 59
   * - west edge, beside remap (y = 295.8 to 355.8)
     - ``scan_en``, ``scan_mode``, ``scan_in[27:16]``, ``scan_out[27:16]``
     - 26
   * - notch, west-facing edge (x = 93.05, y = 295.86 to 355.86)
     - ``clk``, ``rst_n``, ``req_valid``, ``req_flit[95:0]``, ``req_credit``
     - 100
   * - notch, south-facing edge (y = 295.86, x = 94.05 to 265.2)
     - ``snp_valid``, ``snp_credit``, ``snp_flit[127:0]``
     - 130
   * - notch, south-facing edge (y = 295.86, x = 265.2 to 352.05)
     - ``rsp_valid``, ``rsp_credit``, ``rsp_flit[63:0]``
     - 66
   * - south edge, in the gap west of ``u_bank0`` (x = 0 to 6)
     - ``ring_out_valid``, ``ring_out_packet[55:0]``
     - 57
   * - south edge, between ``u_bank0`` and ``u_bank1`` (x = 84 to 95.7)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
   * - south edge, between ``u_bank1`` and ``u_bank2`` (x = 173.7 to 185.3)
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - 8
   * - south edge, between ``u_bank2`` and ``u_bank3`` (x = 263.3 to 275)
     - ``scan_in[15:12]``, ``scan_out[15:12]``
     - 8

The slice has 470 signal pins.
``clk`` and ``rst_n`` are on the notch edge because the mesh stop shares them.
The notch holds no cell, wire or pin of the slice.

Port timing
-----------

The slice is timed in two modes, ``func`` and ``shift``.
The constraints of each mode set the clocks, hold the test controls by case analysis and state the port budgets that the die must meet.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``, ``scan_mode``
   * - ``func``
     - 1,111 ps (900 MHz)
     - 10,000 ps (100 MHz), asynchronous to ``clk``
     - held at 0
   * - ``shift``
     - 10,000 ps (100 MHz)
     - 10,000 ps (100 MHz)
     - held at 1

In ``func`` the test controls are held at 0 because scan shift is off and the reset synchronisers are in use.
The 200 ps input delay that ``func`` also gives them on ``clk`` therefore has no path to time.
In ``shift`` they are held at 1, so that every scan flop takes its scan input and the reset synchronisers are bypassed.

The budgets are set at the slow corner (SS, 0.63 V, 100 C), with a clock uncertainty of 33 ps for setup and 8 ps for hold on both clocks in both modes.
A port delay counts from the mean clock arrival at the slice's registers on its clock after the clock tree, as the sign-off tool counts it, so it leaves the slice's clock latency out.
The hand-off SDC is written from the routed layout, and its delays are plain numbers on that basis (section Hand-off views).
The delay is the part of the period left to the die, and the slice's part is the period less the delay and the setup uncertainty.
The minimum delays are all 0, and the inputs are driven by ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Die (ps)
     - Slice (ps)
     - Output load (fF)
   * - ``func``
     - ``req_valid``, ``req_flit``, ``req_credit``
     - ``clk``
     - 500
     - 578
     - 5
   * - ``func``
     - ``snp_valid``, ``snp_flit``, ``snp_credit``
     - ``clk``
     - 560
     - 518
     - 5
   * - ``func``
     - ``rsp_valid``, ``rsp_flit``, ``rsp_credit``
     - ``clk``
     - 500
     - 578
     - 5
   * - ``func``
     - ``scan_in[26:0]``, ``scan_out[26:0]``
     - ``clk``
     - 200
     - 878
     - 10
   * - ``func``
     - ``ring_in_valid``, ``ring_in_packet``, ``ring_out_valid``, ``ring_out_packet``
     - ``ring_clk``
     - 4,000
     - 5,967
     - 10
   * - ``func``
     - ``scan_in[27]``, ``scan_out[27]``
     - ``ring_clk``
     - 200
     - 9,767
     - 10
   * - ``func``
     - ``rst_n``
     - none
     -
     - at most 1,111 from the port
     -
   * - ``func``
     - ``ring_rst_n``
     - none
     -
     - at most 10,000 from the port
     -
   * - ``shift``
     - ``req_*``, ``rsp_*``
     - ``clk``
     - 500
     - 9,467
     - 5
   * - ``shift``
     - ``snp_*``
     - ``clk``
     - 560
     - 9,407
     - 5
   * - ``shift``
     - ``scan_in[26:0]``, ``scan_out[26:0]``
     - ``clk``
     - 4,000
     - 5,967
     - 10
   * - ``shift``
     - ``ring_in_*``, ``ring_out_*``, ``scan_in[27]``, ``scan_out[27]``
     - ``ring_clk``
     - 4,000
     - 5,967
     - 10
   * - ``shift``
     - ``rst_n``, ``ring_rst_n``
     - none
     -
     - at most 10,000 from the port
     -

Each reset is asserted without a clock and captured by its synchroniser, so its path is bounded to one period of its own clock, with clock latency ignored, instead of being timed to a clock edge.
Neither reset has a hold check, because both change with no relation to either clock.
The other exceptions in the constraints cover the crossings between ``clk`` and ``ring_clk`` in the ring node and the two-cycle register access into ``sf_remap``, and both lie inside the slice.

Scan
----

The slice has 28 scan chains, one for each bit of ``scan_in`` and ``scan_out``.
Bits 0 to 19 are wired to the partitions' chains, four for each partition with its chain 0 on the lowest bit, and the top's own flops form chains 20 to 27.
A chain holds flops of one clock domain only.
The bit assignment is also given in *Snoop-filter slice interface*, section Scan chains.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops a chain
     - Pins
   * - 3:0
     - ``u_bank0``, chains 0 to 3
     - ``clk``
     - 916
     - south edge, between ``u_bank0`` and ``u_bank1``
   * - 7:4
     - ``u_bank1``, chains 0 to 3
     - ``clk``
     - 916
     - south edge, between ``u_bank0`` and ``u_bank1``
   * - 11:8
     - ``u_bank2``, chains 0 to 3
     - ``clk``
     - 916
     - south edge, between ``u_bank1`` and ``u_bank2``
   * - 15:12
     - ``u_bank3``, chains 0 to 3
     - ``clk``
     - 916
     - south edge, between ``u_bank2`` and ``u_bank3``
   * - 19:16
     - ``u_remap``, chains 0 to 3
     - ``clk``
     - 476 or 477
     - west edge, beside remap
   * - 26:20
     - top
     - ``clk``
     - 637 to 639
     - west edge, beside remap
   * - 27
     - top
     - ``ring_clk``
     - 169
     - west edge, beside remap

The lengths are those of the final netlists of the tile closure record (commit 9a58f32) and include the spare flops, which sit in the chains.
The scan flops are ``SDFH`` cells with only an inverted output, and a chain with an odd number of flops therefore delivers its bits inverted.
The top's chains start and end at the west edge beside remap.
Within them each synchroniser's second stage follows its first stage directly, and the flops are ordered by clock arrival, latest leaf first, so that no shift path runs into a much later clock.

``scan_en`` drives the scan enable of the scan flops and the test enable of the clock gates, which opens the gates during shift.
``scan_mode`` makes the top's two reset synchronisers pass ``rst_n`` and ``ring_rst_n`` straight through, so that the tester drives the resets directly.
It has no load in the partitions, which have no reset synchroniser.
The four capture flops of the synchronisers keep their asynchronous clear, which no scan flop has, and are in no chain.

In ``shift`` both clocks run at 10,000 ps, and the constraints time the shift paths and the scan ports against the budgets above.
Only ``func`` and ``shift`` are constrained, and both hold ``scan_en`` constant in the hand-off constraints, which leaves its own switching untimed there.
The constraints assume that it switches only between shift and capture, at the 10 ns test clock.
A shift simulation (``scripts/scan_shift_sim``) of those netlists passed through each chain of both partitions and through all 28 of the tile's chains end to end (tile closure record).

Power
-----

The supplies are ``VDD`` and ``VSS``.
The tile is fed on its M7 straps, and the static drop of 3% per rail is measured from those feed points down.
The drop in the die's grid above M7 is not part of that budget.
Within the tile the budget is shared as 2% for the top and 1% within each partition, because the drops of the levels add.

.. list-table::
   :header-rows: 1

   * - Partition
     - Instances
     - SRAM power
     - Logic power
   * - ``sf_bank``
     - 4
     - 18 mW each (six SRAMs at 3 mW)
     - from the bank's power run
   * - ``sf_remap``
     - 1
     - none
     - from the remap's power run
   * - ``sf_slice``, top logic
     - 1
     - none
     - from the top's power run

The SRAMs add 72 mW over the four banks.
The 3 mW per SRAM is the specification's figure for the kit's abstract SRAM, so it is an estimate.
Sign-off's power check gave 35.2 mW for a bank, 1.8 mW for remap and 146.4 mW for the whole tile (the power figure of each level's run in runs/signoff.csv, bank ECO and tile closure records, commit 9a58f32), and its drop check gave 0.16%, 0.11% and 0.55% of the supply, 0.71% for the tile and a bank together (``scripts/ir_split``). How the check splits the bank's figure between its SRAMs and its logic was not read, so the logic column above stays unfilled.
The top's drop check takes each partition's power from that partition's run by default, and its configuration must keep that default or state each partition's power, 18 mW of SRAM per bank included.
The top's M7 straps are sized for the current of the whole tile.

Hand-off views
--------------

Each revision is handed off with the views below.
``make handoff`` writes them to ``build/handoff/LEVEL`` for ``sf_slice`` and for each partition, from the routed databases.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the tile with its partitions. The kit's SRAMs are abstract and have no layout.
   * - LEF
     - abstract of ``sf_slice``: the outline with the notch, the pins on their layers, and obstructions over the rest of the tile on M1 to M7
   * - Liberty
     - timing model of ``sf_slice`` in ``func`` mode, one file for each of the SS, TT and FF corners, each written in a session with only its own corner loaded. Every data input carries a ``max_transition`` of 100 ps: its setup value holds for an edge of up to 100 ps and its hold value for any edge. The partitions' models have in addition a clock tree path that spans the clock arrival at their port registers
   * - netlist
     - final Verilog netlist of ``sf_slice``, ``sf_bank`` and ``sf_remap``
   * - SPEF
     - parasitics extracted from the final layout, for the top and each partition. The kit has one set of extraction rules, so one file serves every corner
   * - SDC
     - the slice's constraints for the ``func`` and ``shift`` modes, which also state the port budgets the die must meet. They are written out as timed on the routed layout, so the port delays are plain numbers that count from the registers' mean clock arrival

``make respin-handoff`` writes the same views of revision B's remap and tile to ``build/handoff/respin/LEVEL``.
The banks are the same in both revisions, and their base views serve both.
Revision B's layouts are read from DEF, and their names are written with the hierarchy divider escaped, as a netlist holds them, so that their SPEF maps onto the netlist; every run that writes revision B's views fails on any warning on a SPEF line (tile ECO record, commit 9e0271e).

Revisions
---------

Two revisions are delivered, and both belong to the next stepping.

.. list-table::
   :header-rows: 1

   * - Revision
     - Difference
   * - base
     - as specified in *Snoop-filter slice interface*
   * - metal-only respin (revision B)
     - bank index ``line[1:0] ^ line[11:10]``, and ``SCRATCH`` as a sticky misroute flag with the bucket number of the first misroute since it was cleared

The respin keeps every cell and every layer through M1, and changes only V1 and the layers above it, so the base-layer XOR of the two layouts is empty.
Its outline, pins and port budgets are those of the base.
The new bank index changes only which bank a line uses, so the ordering rules and the flits are unchanged.
Software sees it in two places:

- ``ERR_CAPTURE`` bits 9:8 give the bank ``line[1:0] ^ line[11:10]`` of the failing lookup, so a captured bank and set cover different lines in the two revisions.
- A stream that kept to one bank in the base can spread over the banks, and the reverse, which changes its rate but never its results.

``SCRATCH`` reads as the misroute log instead of the last value written, so software must not keep data in it in either revision.
A mesh reset leaves the log cleared and armed, and a ring write of 0 clears it again.
The ``ID`` register reads the same in both revisions.
The ports, registers and corner cases are specified in *Snoop-filter slice interface*, section Revision B, and the gates of each change in *Snoop-filter slice plan*, section Metal-only respin.

On the current routed layouts, with each revision's tile timed on its own remap views, the sign-off runs give setup at SS of +28.1 ps for the base tile and +11.7 ps for revision B's, and hold +5.1 ps at FF for both (test enable record, tile ECO stage of commit 6b2049d). Remap's setup is +30.5 ps in the base and +28.6 ps in revision B, with hold +8.4 ps in both (credit loop record, layouts of commit 2bb345d).
Inside remap the misroute log's capture path into ``SCRATCH`` keeps +56.0 ps of setup at SS, and the bank index into ``lk_bank`` +567.4 ps (``make respin-remap-timing`` at commit 9e0271e, tile ECO record).

Open items
----------

Release 1.0 (tag ``v1.0``) delivers the tile with these misses, each listed in ``signoff/pending`` with its cause (tile ECO record, commit 85ba14a, and the same figures from an empty build folder in the release record), so ``signoff run --release`` fails on both revisions of the tile:

- 4 router violations: M6 shorts against remap's obstruction at 81.038, 300.496 um (``mr_status[1]``) and 81.006, 309.648 um (``mr_valid``), and M2 and M6 spacing to ``u_bank2`` at 185.861, 275.175 um and 185.851, 283.088 um. LVS passes on the merged layout, so each marker lies against a partition's obstruction and not a drawn net of the partition. The DRC rules were run on 260 of the die's 1,296 windows.
- Port skew of 150 ps at SS against 56 across the port registers, mostly the snoop queue's words, whose clock arrives late. Every port still meets its budget in sign-off's timing, which counts from the mean arrival.
- Clock-pin slew of 90.7 ps at TT on 11 snoop queue words and signal slew of up to 478 ps at SS on 22 pins.
- Flat timing reads -67.0 ps of setup and -47.6 ps of hold at SS, because the partitions' timing views read the paths into the partitions too well. The views now take their setup values at a 100 ps input slew, and the partitions' clock pins get delay buffers up to the top's mean clock arrival. The tile's next ECO layout reads +2.5 ps of flat setup and at worst -6.4 ps of flat hold, but its router left 4 shorts at ``u_bank1``'s north-east corner, which fail LVS (tile views clock record), so release 1.0 keeps its layout.
- The memory rule between a back-invalidation and a later read of the victim line (section Ordering).
