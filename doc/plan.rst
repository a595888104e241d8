Snoop-filter slice plan
=======================

The slice tracks which cores hold each line in their 128 KB private caches, for the lines whose address hashes to a bucket that the slice owns.
The die has 32 slices on its mesh, and its largest part enables 56 of the 64 cores and 28 of the slices.
A request arrives from the mesh stop, is hashed and checked for ownership, is looked up in one of four banks, and leaves as a response and, where other cores must be snooped, a snoop with a 64-bit target vector.
What is seen at the ports and registers is specified in *Snoop-filter slice interface*, and this plan does not repeat it.

Levels
------

We build the slice in ASAP7 as three levels, every unit and memory at full size from the first synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells, estimate
     - Cells setting
   * - ``sf_slice`` (top)
     - 1
     - mesh-stop queues, scheduler and bank crossbar, register-ring node, error registers, reset synchronisers
     - 12,000 own
     - 24,000
   * - ``sf_remap``
     - 1 (``u_remap``)
     - hash, bucket table, core map, select network, configuration registers
     - 20,000
     - 40,000
   * - ``sf_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - 8-way, 256-set filter with six SRAMs, replacement flops, SEC-DED
     - 22,000 each
     - 44,000

The cells setting is twice the estimate, because synthesis settings alone move the count by half, and the sign-off size check allows 1.5 times the setting.
The sizing parameter is ``WAYS`` (8 planned, 6 to 8 accepted, giving 1,536 to 2,048 entries a bank).
It is set after the first synthesis to bring the total nearest 120,000 cells.
If a level is still off its estimate with ``WAYS`` set, its planned size is corrected, and no logic is added or removed to meet it.

Units
-----

The top (``sf_slice``) contains:

- the request queue (8 entries) on the credit link, and the snoop and response queues (12 entries each) with their credit counters
- the scheduler with four bank queues of four entries, the lookup bus to the banks, and the return bus, which ORs the four banks' result registers
- the snoop flit assembly, including the victim address built from the returned tag, the set and the bank number
- the register-ring node, its handshake into the mesh domain, and the ``ID``, ``CTRL``, ``ERR_STATUS``, ``ERR_CAPTURE`` and ``ERR_INJECT`` registers
- the reset synchronisers, the clock-gate wrapper and the enable register

The remap partition (``sf_remap``) contains:

- the hash, a fixed XOR fold of the 39-bit line address into a 7-bit bucket
- the bucket table (128 entries in flops) and the ownership check against ``SLICE``
- the core map (64 entries in flops), which gives the requester's live index
- the select network, in which each of the 64 targets is a 56-to-1 AND-OR mux over the presence bits, selected by the live index of the target's core
- ``SLICE``, ``SCRATCH``, the table readback, and the responses that remap makes itself (status 8 to 11)

The core map is static after boot, so the select decode is off the lookup path.
``SCRATCH`` has no clock gate, because the metal-only respin reuses its flops.

Each bank (``sf_bank``) contains:

- six SRAMs behind the SRAM wrapper, tag compare and parity for all ways, and the victim choice
- the way mux and the SEC-DED decoder on the selected way, the entry update, the encoder, a one-entry write register and same-set forwarding
- the replacement flops, and an initialisation walk that writes zero words to all 256 sets after reset

Lookup pipeline
---------------

A lookup without contention takes eight edges from the request port register to the snoop-target register, against the limit of ten.
The cycle column counts from the cycle in which the request queue hands a request to remap, as in *Snoop-filter slice interface*, section Partition ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Cycle
     - Level
     - Register written
   * - 1
     - before 0
     - top
     - request queue entry, at the port
   * - 2
     - 1
     - remap
     - lookup register: hash, bucket table, ownership, requester's live index, bank index (the one-cycle stage)
   * - 3
     - 2
     - bank
     - bank input register, from the scheduler's bank queue or its bypass
   * - 4
     - 3
     - bank
     - SRAM read, all six SRAMs
   * - 5
     - 4
     - bank
     - compare register: tag match, parity, valid, hit way, victim way, raw words
   * - 6
     - 5
     - bank
     - result register: way mux and SEC-DED correction of the selected presence, new tag word, replacement bits
   * - 7
     - 6
     - remap
     - expander input, over the return bus, and the new presence word in the bank
   * - 8
     - 7
     - remap
     - snoop-target register: select network, requester removed from a hit's target
   * - 9
     - 8
     - top
     - snoop queue, then the snoop port register

The scheduler issues at most one lookup a cycle over all banks, and at most one to a bank in any two consecutive cycles.
A lookup is taken from its bank queue, or bypasses it when the queue is empty and the bank is free.
Requests to different banks may complete in any order, and the scheduler serves the banks with waiting lookups round-robin, from the bank after the last issue. A lookup waiting in a bank queue goes ahead of a new one.
Requests to one address meet in one bank queue and keep their order.

The bank is a fixed-latency pipeline with no stall.
Results return at most one a cycle and in issue order, so the return bus needs no arbitration.
Each bank drives zero on every result field while its result is not valid, and the top ORs the four.

A lookup writes the tag word and the presence word that hold its selected way (the hit way, or the victim way of an allocating miss).
The fakeram has no write mask, so the other ways of each written word are taken from the read or forwarded data.
The write goes to the SRAM five cycles after the read.
A write that meets a read of a younger lookup waits one cycle in the write register.
That cycle is always free, because a bank never reads in two consecutive cycles.
An eviction that misses has no selected way and writes nothing.

Same-set forwarding
~~~~~~~~~~~~~~~~~~~

A younger lookup can read a set while up to two older lookups to the same set have not yet written it.
Since each lookup writes only two of the six words, the forwarding source is chosen separately for each SRAM word, and not once from the newest older lookup.
For each word, the younger lookup takes the word from the newest older lookup that writes that word, or from the SRAM when none does.
That word already holds every older update to it, because the older lookup chose its words the same way.
A write held in the write register counts as not yet written.
A forwarded word is held until the younger lookup's way mux has used it.

Only a lookup that writes a word is a source for it.
An eviction that misses writes nothing, so it is not a forwarding source, and a younger lookup looks past it to the next older writer or the SRAM.

The timing below is the one that the pipeline model checks cycle by cycle.

- The new tag word is registered at the older lookup's edge 6 and is taken by the compare stage (edge 5) of a younger lookup issued two or more cycles later.
- The new presence word is registered at the older lookup's edge 7. The younger lookup takes it at its compare stage when the source has registered it by then, and one stage later when the two lookups issue two cycles apart. In that case the bank loads the compare register straight from the older lookup's encoder, so that the word is in place for the way mux at edge 6.
- The replacement flops are written at the result edge (edge 6), which is before any younger lookup's victim choice.

Same-set lookups therefore run at one per two cycles like any others.

Results and ordering
~~~~~~~~~~~~~~~~~~~~

The response and the snoop of a bank lookup enter their queues together from the return bus, once remap has expanded the target vector.
The response counts as ahead of its own snoop.
A request that remap answers (status 8 to 11) goes from the lookup stage straight to the response queue, which accepts it and a bank result in the same cycle.

The two queues keep each other in order, and each entry counts the older entries of the other queue that are still queued.

- A snoop is held until every response that entered the response queue ahead of it has left, and may leave with the last of them, its own lookup's response.
- A response is held until every snoop that entered the snoop queue ahead of it has left, in an earlier cycle. Its own snoop is not counted.

Without the first rule a unique read's response could still wait for a response credit while a later unique read of the same line hits and snoops its requester, which would then answer that it holds nothing, leaving two owners.
Without the second, an eviction's ``EVICT_MISS`` could leave ahead of an older back-invalidation of the same line that waits for a snoop credit, and the core could read the line again and take the stale back-invalidation for a snoop of its new copy.
The counts are registered, and a response is released by its count alone, not by a snoop sent in the same cycle. The two queues therefore form no combinational loop, and the port timing is unchanged.
A stream in which every lookup snoops still runs at one lookup a cycle.
The mesh must keep the same order on the way to each core (*Snoop-filter slice integration notes*, section Ordering).
The order rules seen at the ports are in *Snoop-filter slice interface*, section Ordering.

Data formats
------------

The flits, the ring packet, the registers and the split of the line address are given in *Snoop-filter slice interface*, sections Request link, Snoop and response links, Register ring and Registers.
The formats inside the slice are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - tag SRAMs
     - two ``fakeram_256x128``, one word a set. SRAM 0 holds ways 0 to 3 and SRAM 1 ways 4 to 7, way ``w`` at bits ``32(w mod 4)+31 : 32(w mod 4)``.
   * - tag entry (32 bits)
     - 28:0 tag, 29 valid, 30 exclusive (E), 31 parity. The parity makes the 32 bits even.
   * - presence SRAMs
     - four ``fakeram_256x128``, one word a set. SRAM ``k`` holds ways ``2k`` and ``2k+1``, the even way at bits 62:0 and the odd way at 126:64. Bits 63 and 127 are written as 0.
   * - presence entry (63 bits)
     - 55:0 presence by live index, 62:56 SEC-DED check bits
   * - replacement
     - tree pseudo-LRU, 7 bits a set in flops (256 x 7 a bank)
   * - bucket entry
     - valid, owner slice, local slot (as ``BUCKET[b]``), 128 entries in flops
   * - core map entry
     - live, live index (as ``CORE_MAP[c]``), 64 entries in flops

The check-bit matrix of the SEC-DED code is left to the bank's design, since no port or register shows the check bits and error injection flips only data bits.
All-zero words are valid for both the tag parity and the code, so the initialisation walk writes zeros.
With fewer than eight ways the unused ways stay invalid and are never chosen.

Opcodes
-------

What each opcode does to an entry, which snoop it causes and which status it returns are given in *Snoop-filter slice interface*, section Lookup, together with the victim choice and the replacement tree.
Two points of that table drive the design.

- The requester is removed from the target of a hit's snoop only. A back-invalidation goes to every recorded holder of the victim, the requester included, because the requester may still hold the victim line.
- Every lookup with a selected way writes both of its words back, changed or not. This is also the write-back of a corrected presence word.

Errors
------

The error policy seen from outside is in *Snoop-filter slice interface*, section Errors.
Inside the bank it works as follows.

- Tag parity is checked on all ways of the set that is read. A way with bad parity misses, is chosen as victim ahead of invalid ways, and gets no back-invalidation, because the line it tracked can no longer be named.
- SEC-DED is checked on the selected way only. A single-bit error is corrected in the result register, and the corrected word is re-encoded and written back by the lookup's write.
- A double-bit error makes the presence vector all ones, so that the snoop reaches every live core that could hold the line.
- Each error is reported on the return bus with the bank and set, and the top logs it in the sticky ``ERR_STATUS`` and, for the first uncorrectable or parity error, in ``ERR_CAPTURE``.
- ``ERR_INJECT`` travels with the next lookup on the lookup bus, and the bank flips the words that the lookup writes, as if the flipped word were the written data.

Resets and boot
---------------

Each domain's reset is captured by two flops with an asynchronous clear and then passed through two plain flops on its own clock, so its assertion and its release both reach every register on one clock edge. The edges are given in *Snoop-filter slice interface*, section Clocks and resets.
Every register behind the synchroniser uses a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
The partitions take the mesh reset from the top's synchroniser.

A mesh reset alone does what *Snoop-filter slice interface*, section Resets, states.
Inside the slice, it clears every mesh-domain register, including ``SLICE``, the bucket table, the core map, ``CTRL`` and the error registers, and it restarts the initialisation walk in every bank.
Two pieces of mesh-side state are not reset by it:

- the mesh half's read-data holding register, which has no reset, so a read answered just before the reset returns its true value
- the synchroniser that carries the ring's request into the mesh domain, so a request raised before the reset is still seen and is answered with status 2

A ring reset alone resets only the ring node's ring half.
Lookups continue, and an access in flight is abandoned without a response packet and without a later register write.
The synchroniser that carries the mesh half's acknowledge and state into the ring domain is not reset by it, so the first access after a ring reset sees the true state of the mesh domain.

Boot order, as the hardware sees it:

1. Both resets are released. Each bank walks its 256 sets, one a cycle, and every ring access until the walk ends is answered with status 2.
2. Boot software writes ``SLICE``, the 128 bucket entries and the 64 core-map entries from the fuse map, then sets ``CTRL.enable``.
3. Once enable is set and every walk has ended, the slice grants its eight request credits, one a cycle.

The steps for software and for the mesh stop are in *Snoop-filter slice integration notes*, section Boot sequence.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - mesh clock, port of every level
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C
   * - ``ring_clk``
     - register-ring clock, top only
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - mesh reset, shared with the mesh stop
     - asserted asynchronously, synchronised on ``clk``
   * - ``ring_rst_n``
     - ring reset
     - asserted asynchronously, synchronised on ``ring_clk``
   * - ``func``
     - mode
     - both clocks at speed, ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - mode
     - ``clk`` and ``ring_clk`` at 10 ns, ``scan_en`` = 1, ``scan_mode`` = 1

Uncertainty is 33 ps for setup and 8 ps for hold on every clock in both modes.
The port budgets below are the external delays, and the third column is what is left inside the slice after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside the slice
   * - ``req_*`` inputs, ``req_credit``
     - 500 ps
     - 578 ps
   * - ``snp_*``
     - 560 ps
     - 518 ps
   * - ``rsp_*``
     - 500 ps
     - 578 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 5.967 ns
   * - ``scan_in*``, ``scan_out*`` (``shift`` mode)
     - 4 ns
     - 5.967 ns

The two clocks meet only in the ring node's handshake.
The request and the acknowledge each cross through a two-flop synchroniser behind the synchroniser wrapper, and the data they qualify is held steady from before the request or acknowledge is raised until it has been taken.
Paths between the clocks are bounded with a maximum delay of one ``clk`` period (1.111 ns) and are not cut, so a long wire across the crossing is still caught.
Each reset input is bounded by one period of the clock of its domain.

In ``shift`` mode ``scan_mode`` bypasses the reset synchronisers, so that the tester drives the resets directly.
Clock gates are ICG cells behind the clock-gate wrapper, with the test enable on ``scan_en``, so every gate is open during shift.
A scan chain never mixes the two domains.

Clock trees
~~~~~~~~~~~

Each level builds its own tree in the flow's tree step, with LVT buffers of drive 4 to 12 and clock wires estimated on M5, where most of the tree is routed.

- In a partition the tree starts at the ``clk`` pin. Clock gates are sinks of the root tree, and each gated branch gets a tree of its own below its gate.
- The SRAM clock pins are taken off the clock before the tree is built and joined afterwards to the leaf net of the nearest ungated flop, so that each SRAM is clocked with the registers around it. Left alone, the tree builder gives the six SRAMs a short tree of their own, which arrives well ahead of the registers' and costs hold buffers on every SRAM input.
- A partition's insertion delay is carried in its timing models as their clock tree path, written from the routed database with its extracted parasitics. It is the earliest and latest rising-edge arrival at the partition's port registers, because the top's registers exchange data with those alone.
- At the top, the banks and remap are sinks whose insertion delay the tree builder reads from those models, and it balances the top's own registers against the latest of them. After the tree, each partition's clock pin gets a chain of delay buffers that brings its port registers' mean arrival up to the mean arrival at the top's registers, to within one buffer. Without the chains, flat timing found ``u_bank3``'s lookup registers clocked 143 ps before the top's registers that drive them (release record's layout, tile views clock record).
- Once the tree is built, the constraints are read again, so that the port budgets count from the registers' mean clock arrival, and timing repair runs for setup and hold at both corners with margins of 20 ps and 5 ps.

The figures that each level reached are in its run record.

Floorplan
---------

The tile is L-shaped around the mesh stop, a neighbour's hard block in its north-east corner.
Coordinates below are in um from the tile's south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - Lower left
     - Size (um)
   * - bounding box
     - 0, 0
     - 330 x 360
   * - notch (mesh stop)
     - 70, 300
     - 260 x 60
   * - gap for the ring, west of ``u_bank0``
     - 0, 0
     - 6 x 287
   * - ``u_bank0`` to ``u_bank3``
     - 6, 88, 170 and 252 along y = 0
     - 78 x 287 each, 4 um gaps between them
   * - channel above the banks
     - 0, 287
     - 330 x 12
   * - ``u_remap``
     - 0, 300
     - 58 x 58
   * - channel between remap and the notch
     - 58, 299
     - 12 x 61

The gaps between banks are 4 um, so that the 6 um ring gap fits and the tile keeps its 330 um width (6 + 4 x 78 + 3 x 4 = 330).
The ring gap is sized for the 57 ring pins on M5 at 96 nm, which take 5.5 um.
The tile's area is 330 x 360 less the 260 x 60 notch, which is 103,200 um2.
The partitions take 92,908 um2 of it, and the channels and gaps hold the remaining 10,292 um2.
The 1 um between the channel and the notch is kept clear of cells and wires.

Partition outlines
~~~~~~~~~~~~~~~~~~

Each partition's outline holds its cell area and its macros at the required utilisation, with the macros counted as used area.
The flop areas use ``SDFHx1`` (0.3645 um2), since every flop is a scan flop.
The other logic areas are planning figures.
The final numbers are fixed after the first synthesis, and the outlines are then recomputed the same way from that run.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sf_bank``
     - ``sf_remap``
   * - flops, planned
     - 3,100
     - 1,916
   * - flop area (um2)
     - 1,130
     - 698
   * - other logic (um2)
     - 2,230
     - 950
   * - spare clusters (um2)
     - 68 (72 clusters)
     - 34 (36 clusters)
   * - cell area (um2)
     - 3,428
     - 1,682
   * - macros (um2)
     - 8,427 (six SRAMs of 16.72 x 84)
     - none
   * - required utilisation
     - 53%
     - 50%
   * - outline area needed (um2)
     - (8,427 + 3,428) / 0.53 = 22,368
     - 1,682 / 0.50 = 3,364
   * - outline
     - 78 x 287 = 22,386
     - 58 x 58 = 3,364
   * - utilisation of that outline
     - 53.0%
     - 50.0%

The bank's width is set by its two SRAM columns (2 x 16.72 = 33.44 um) and the 40 um logic strip between them, with 2.28 um at each outer edge, which gives 78 um.
Its height is the needed area divided by the width, 286.8 um, rounded up to 287 um.
Each column is three SRAMs tall (252 um).
The west column is mirrored so that its pins face the strip.
The tag SRAMs sit at the north end of the columns, next to the bank's pins, and the presence SRAMs below them, so that the 512 presence bits meet the way mux in the middle of the strip.
The 35 um band above the columns holds the input and result registers next to the pins.

The remap figure is the least certain, because it assumes that the select network maps mostly to the smallest AND-OR cells.
Remap is recomputed first after synthesis, and a larger remap widens the tile's west leg.
Remap holds the bucket table near its east edge, close to the request queue, and the select network in its centre, with its presence inputs and target outputs on its south and east edges.

The top's logic, about 4,200 flops and 2,200 um2 with its spares, sits in the channels and gaps, which it fills to about 22% on average.
It is dense at the notch corner, where the scheduler and the bank queues sit by remap's south-east corner and the snoop and response queues sit just east of the corner.
The first placement checks that corner before anything else.

Pins and wires at the notch corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request link is on the notch's west-facing edge, next to remap.
The snoop and response links are on the notch's south-facing edge, above the channel.
The ring enters on the west edge at the channel and leaves on the south edge through the gap west of ``u_bank0``.
The slice's pins and their sides are listed in *Snoop-filter slice integration notes*, section Pins.

The bank's pins are on its north edge on M5.
Bank 0's eastbound return pins (every result field except the presence vector and the live index, 71 pins) are placed at x = 70 to 78 um in the bank's coordinates, which lies east of the notch corner for ``u_bank0`` and for every other bank.
At 96 nm apart they take 6.8 um of those 8 um.
The bank's scan pins sit just west of them, at x = 65 to 70 um, also east of the corner.
The presence vector and the live index are placed at the west end of the edge, and the lookup bus between them.

The partitions route on M1 to M6 and the top on M1 to M7, so the top cannot route horizontally over a bank or over remap, except on the M6 lanes that each bank leaves open for it (*Snoop-filter slice floorplans*, section Lanes for the top).
Every other horizontal wire between the west and east parts of the slice passes through the 12 um channel beside the notch corner.
There the channel has 250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch).
We count only M4 and M6 for long wires and leave M2 to the local connections of the top's cells.
The platform derates the global-routing capacity by a quarter, leaving 0.75 x 437 = 328 usable tracks, about 330.
The derating also covers the vias of the top's power grid through the channel.

.. list-table::
   :header-rows: 1

   * - Group at the cut
     - Direction
     - Wires, earlier layout
     - Wires, planned layout
   * - lookup bus (72 fields and the valids of banks 1 to 3)
     - east
     - 75
     - 75
   * - presence vector, live index, valid and hit into remap
     - west
     - 64
     - 64
   * - target vector out of remap
     - east
     - 64
     - 64
   * - remap's responses, status 8 to 11 (the misroute path)
     - east
     - 43
     - 43
   * - error report to the error registers (three flags, bank, set)
     - west
     - 13
     - 13
   * - control (three ``init_done``, two queue frees for the hand-off rule, mesh reset, ``scan_en``, ``scan_mode``, clock)
     - both
     - 9
     - 9
   * - bank 0's eastbound return fields
     - east
     - 71
     - 0
   * - ring packet and valid out
     - east
     - 57
     - 0
   * - total
     -
     - 396
     - 268
   * - share of 328 tracks
     -
     - 121%
     - 82%

In the earlier layout the ring left the tile between ``u_bank0`` and ``u_bank1``, east of the corner, and all of bank 0's pins lay west of it.
The outgoing ring packet and bank 0's eastbound return fields then crossed the cut, and the channel needed 396 wires against 328 tracks.
The ring now runs south through the 6 um gap west of ``u_bank0``, and bank 0's eastbound return pins sit east of the corner, which leaves 268 wires or 82%.
The count includes every field of the partition ports, and the top's global-route congestion report must confirm it.
The gap west of ``u_bank0`` carries only the 57 ring wires, on M5 and M7 (125 and 93 tracks before derating).
The banks' scan chains run north from the south edge through the gaps between banks, those of ``u_bank0`` and ``u_bank1`` through the first gap.

Queue depths
------------

Every queue is sized from the loop that frees its entries, so that the slice sustains one lookup a cycle.

- **Request queue, 8 entries.** A credit goes back to the mesh stop one cycle after hand-off, and the flit it allows is written one cycle after the mesh stop presents it. An entry is away for 2 + k cycles, where k is the number of cycles the mesh stop takes from a credit to a flit. Eight entries keep the link at one flit a cycle for k up to 6.
- **Snoop and response queues, 12 entries each.** A lookup reserves one entry in each at hand-off and frees them when its flits reach the port registers. The snoop port register is written at cycle 9 at the earliest, so the loop is about nine cycles, plus one for the registered count that the hand-off rule reads and two for the spare pipeline cycles, 9 + 1 + 2 = 12. Eight entries would cap the slice at 8/9 lookup a cycle, and at 0.8 with the spare cycles used.
- **Bank queues, 4 entries each.** A lookup reaches its bank queue two cycles after hand-off, and the occupancy that the hand-off rule reads is registered, so three lookups can be on their way that the rule cannot see. The fourth entry holds the lookup that waits for the bank's busy cycle.

The request queue hands a request to remap only while every bank queue has room for all lookups in flight, and while the snoop and response queues have room for the results in flight.

Latency budget
--------------

The lookup takes eight edges from the request port register to the snoop-target register, against the ten allowed.
The two spare cycles are kept for a crossbar flop or for a split of the way mux and SEC-DED, if placed timing needs one.
Any such flop is added to all four banks alike, so that every bank keeps one fixed latency, and the snoop and response queue depths above already allow for it.
The hash, bucket-table read and ownership check stay in the one cycle of edge 2.

Timing margins
--------------

The one-cycle stage (edge 2) and the return path (from the result register across the channel to the snoop assembly) keep 60 ps of setup slack at SS in the base.
Change 1 of the metal-only respin adds an XOR on each of these paths, built from a spare cell that may be up to 25 um away.
Change 2 stays off both paths, because it starts at the lookup register and ends at ``SCRATCH`` one cycle later.
The 60 ps pays for that gate and its detour, so that the respin closes without resizing.
Elsewhere the paths need only positive slack after the 33 ps uncertainty.

Power
-----

The partitions have M1 rails and M5 and M6 straps, and the SRAM power pins are joined by M5 straps.
The top has M7 straps, fed from the die's bumps as power sources, and sized for the current of the whole tile.
Each SRAM is taken at 3 mW, so each bank carries 18 mW of SRAM power on top of its logic.
Because the drops of the levels add, the 3% static drop per rail is shared as 2% for the top and 1% within a partition.
The top's drop check must include the power of each partition, which it takes by default from that partition's power run.

Cell mix, spares and scan
-------------------------

SLVT cells are at most 32% of the cells at each level, measured by a project script on the final netlist.

Each level carries spare clusters of 2% of its cell area.
A cluster is ``NAND2x1``, ``NOR2x1``, two ``INVx1``, ``XOR2x1``, ``AOI22x1`` and ``SDFHx1``, 0.948 um2 in all.
ASAP7 has no mux cell, so ``AOI22x1`` serves as the mux.
The spare flops are clocked from existing leaves of the ``clk`` tree and sit in the chains.
The clusters are placed on a grid that leaves every logic cell within 25 um of each spare type.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare clusters
     - Chains
     - Planned flops a chain
   * - ``sf_bank``
     - 72
     - 4, ``clk``
     - 793
   * - ``sf_remap``
     - 36
     - 4, ``clk``
     - 488
   * - top, mesh domain
     - 46
     - 7, ``clk``
     - 583
   * - top, ring domain
     - none
     - 1, ``ring_clk``
     - about 180

Every chain holds one domain and at most 1,000 flops.
The chain bits on the slice's scan ports are given in *Snoop-filter slice interface*, section Scan chains.

Metal-only respin
-----------------

The base carries the spares above.
The respin keeps every cell and every layer through M1, changes only V1 and the layers above it, and leaves the base-layer XOR of the two layouts empty.
Each change stays within 30 gates.
Both changes belong to the next stepping, so both revisions are delivered.

1. **Bank index.** The bank is chosen by the two low line-address bits XORed with the two lowest tag bits (``line[1:0] ^ line[11:10]``), which breaks a strided pattern that otherwise lands on one bank. In remap the lookup register's two bank bits take the XOR. In the top the snoop address is rebuilt as ``bank ^ tag[1:0]`` for the low two bits, for the victim of a back-invalidation and for a hit's snoop alike. This takes four ``XOR2x1`` gates against the budget of 30, and the banks are unchanged.
2. **Misroute log.** ``SCRATCH`` becomes a sticky misroute flag (bit 7) with the bucket number of the first misroute after it was last cleared (bits 6:0). A misroute in the cycle of a ``SCRATCH`` write is logged and the write's data is lost, and every other write stores its data as in the base, so a write of 0 clears the log. The misroute is decoded from remap's lookup register (``mr_valid`` and ``mr_status[1:0]``), and its bucket is ``mr_bucket``, which the misroute response already carries. The eight flops, their write mux and their read path stay. Each bit's write mux is an ``OA211`` whose hold term is a ``NAND2`` of the flop's QN. The capture is merged into these gates, whose write-select inputs move to two new nets that also carry the capture, and for bits 6:0 the reset input moves to an ``AOI22x1`` that also applies the bucket bit. We planned 17 gates against the budget of 30. The layout needed 29, because the decode must include ``mr_status[3]`` for equivalence, and the capture and the bucket copies needed more inverters to meet setup, slew and the ``mr_bucket`` output budget (respin remap record, ``runs/2026-12-21-respin-remap.rst``).

Every port, flit and rule that the two changes touch, and the outcome of each corner case of the log, are in *Snoop-filter slice interface*, section Revision B.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank index
     - Misroute log
   * - spare gates
     - 4 ``XOR2x1``, two in remap and two in the top
     - planned 7 ``AOI22x1``, 3 ``NAND2x1``, 3 ``NOR2x1`` and 4 ``INVx1`` (17); built 7 ``AOI22x1``, 4 ``NAND2x1``, 6 ``NOR2x1`` and 12 ``INVx1`` (29)
   * - existing cells reconnected
     - D pins of ``lk_bank[1:0]`` in remap, and of bits 1:0 of the return stage's snoop line register in the top
     - each ``SCRATCH`` bit's ``OA211`` (write select, and the reset input of bits 6:0) and hold ``NAND2``
   * - signals tapped
     - ``hand_line[1:0]`` and ``hand_line[11:10]``, and the QN of the first return stage's bank and tag bits 1:0
     - QN of ``mr_valid``, of ``mr_bucket[6:0]`` and of ``SCRATCH`` bit 7, ``mr_status[1:0]``, the active-low ``SCRATCH`` write select and ``rst_n``
   * - spare clusters used
     - two beside remap's lookup register, two beside the return stage
     - seven around the ``SCRATCH`` flops

Every gate is one of the cluster's types.
An XOR2 of two QN outputs gives the XOR of the flops' values, so the return stage needs no inverter.
The kit's spare set has no OR or AND gate, so the OR terms of the log are ``NAND2x1`` gates with inverted inputs, and each ``AOI22x1`` has its second pair of inputs joined to the inverted reset.

The RTL of the respin is the frozen RTL with the patches in ``eco/``. The testbench, patched where it used the base's bank index or ``SCRATCH`` as storage, runs on it with the same runs and limits as the base.
The function checks of the top and of remap have sign-off configurations of their own on that patched copy, with the base's limits.
Remap's layout has a sign-off configuration of its own with a frozen table, and its change is a script on the base database, written from those patches (respin remap record). The top's part is a script on the tile's ECO database, with a sign-off configuration of its own on revision B's remap views.

Planned and measured figures
----------------------------

The figures above are the plan. The first synthesis and placement of every level (the placement records in ``runs/``) replaced some of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - First synthesis and placement
   * - ``WAYS``
     - 8, 6 to 8 accepted
     - 8, the largest accepted value and the one nearest 120,000 cells
   * - bank cells at synthesis
     - 22,000
     - 20,515 (3,568 flops), 21,192 placed
   * - remap cells at synthesis
     - 20,000
     - 17,992 (1,844 flops), 18,054 placed
   * - top's own cells at synthesis
     - 12,000
     - 13,444 (4,547 flops), 14,480 placed
   * - slice cells placed, taps aside
     - about 120,000
     - 117,651, tie cells counted
   * - bank outline
     - 78 x 287 um
     - 78 x 284 um
   * - remap outline
     - 58 x 58 um
     - 69 x 69 um, then 79 x 60 um for the first full pass
   * - tile
     - 330 x 360 um
     - 343 x 366 um, then 353 x 357 um
   * - channel under the mesh stop
     - 12 um
     - 21.1 um, then 12.94 um with the clear band, both misses
   * - partition pins crossing the notch corner
     - 268
     - 369, a miss

The planned sizes of the levels are corrected to these counts; no logic was added or removed to reach a size.
Remap came out 10% under its estimate, the bank 7% under and the top 12% over.
Remap's outline at 50% utilisation is larger than planned. As a square it left the channel under the mesh stop at 21.1 um, so for the first full pass it takes the notch's 60 um height at 79 x 60 um, and every channel is within 12 um.
The wider remap moves the notch corner to x = 93 um, east of bank 0's eastbound return pins (the top route record gives the count across it).

The message model has run, and the rules it found are in *Snoop-filter slice interface* (Ordering) and the integration notes.
Figures that rest on the SRAMs (their 3 mW each and the timing of the read stage) come from the kit's abstract fakeram views and are estimates.

RTL freeze
----------

The RTL is frozen at commit 3750ddb.
The first full pass called for two changes, each made before the freeze:

- The bank's assertions wait for a reset (simulation only). Remap's gate-level runs had stopped at 1 ns on the bank's ``lookup_spacing`` assertion, from random starting values before any reset reached the bank (remap route record).
- The return bus is merged one bank at a time from the east in kit OR cells, so that each gap along the channel carries one copy of every result field. At the tile's placement 189 nets from synthesis's OR3 merge gates crossed the channel twice (tile floorplan record).

From here on an RTL change needs a reason from a report, a review or a failing test, and its commit names it.

After the freeze the tile's wire budget (tile channel record, ``runs/2026-12-21-tile-channels.rst``) called for one change to the top, reviewed as R21 and R22 in *Snoop-filter slice design review*:

- The return bus is merged towards its readers. The expander's fields (valid, snoop, snoop type, presence, live index), the error flags and the set go west to remap and the registers, from ``u_bank3`` first. The queues' fields go east, ``u_bank0`` with ``u_bank1`` and ``u_bank3`` with ``u_bank2``, and their last OR stands at the first-stage register. The error log takes its own registers from the westbound fields, so that no field crosses the channel twice.

Every output of ``sf_return`` is the same function of its inputs as before, which Yosys's equivalence check proves (475 of 475 points), and the bench passes (tile return record, ``runs/2026-12-22-tile-return.rst``, commit b203d25).
A lookup bus for each bank, driven beside its queue, was tried as well and withdrawn (R22).
