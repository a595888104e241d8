Snoop-filter slice design review
================================

The plan was checked before design work began by working concrete cases through it, covering area and pin counts, timing budgets, clock and power plans, and the hazards of the design.
Each row is a fault that a case showed, with its severity, the fix now in *Snoop-filter slice plan* or the reason for none, and the test or run that covers it.
The covering runs named in the last column are in ``runs/`` and in *Snoop-filter slice verification*. A row whose run has not been made says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Core 5 alone holds V, its shared read of X in the same full set picks V as victim, and with the requester removed from every target the back-invalidation goes nowhere, so a later unique read of V by core 9 snoops nobody.
     - high
     - The requester is removed from a hit's target only. A back-invalidation goes to every holder of the victim, the requester included.
     - bench run test=eviction, and the message model
   * - R2
     - With a five-cycle write distance, a rule forbidding a read in a pending write's cycle refuses a gap of five, so after one gap of three the scheduler keeps issuing to a bank every three cycles and a stream alternating banks 0 and 2 with one bank-1 request runs at 2/3.
     - high
     - The rule is dropped. A one-entry write register delays a write that meets a read by one cycle, which is always free because a bank never reads in two consecutive cycles.
     - pipeline model, and bench run test=bank_rate with both streams and their rate
   * - R3
     - A younger same-set lookup was held seven cycles until the older one had written, and the hand-off rule then stalled every bank, so 56 cores reading one line after a barrier took about 390 cycles instead of 112.
     - medium
     - Same-set lookups take the new words of older lookups by forwarding (refined in R14), and the hold is dropped.
     - pipeline model, and bench run test=same_line with its rate printed
   * - R4
     - Each lookup holds a snoop and a response entry for about nine cycles from hand-off to the port, so eight-entry queues cap the slice at 8/9 lookup a cycle, and 0.8 with the spare pipeline cycles used.
     - medium
     - Both queues have 12 entries, derived from the loop in the plan, section Queue depths.
     - bench run test=workload, figure ``bench_lookups_per_kcycle`` of at least 1,000
   * - R5
     - ASAP7 has no mux cell, ``SDFHx1`` has only QN, and reserved status bits that read as constant lose their read path in synthesis, so the misroute flag, its capture and its readback need 47 to 55 gates against the budget of 30.
     - high
     - An 8-bit ``SCRATCH`` register in remap without a clock gate provides the flops and the read path, ``AOI22x1`` serves as the spare mux, and the misroute response carries the bucket number so the lookup register keeps it. Change 2 is then about a dozen gates.
     - gate count of change 2 in its ECO script, and the respin's bench run and sign-off
   * - R6
     - The ring node raises a request for the enabling boot write, the mesh resets for three cycles, and the write is then performed from the request that is still high, while credits could also be granted before the walk ended and a read answered just before a mesh reset returned zero with good status.
     - high
     - The mesh half decides, and answers every request with status 2 and no access until the walk has ended. Its read-data register has no reset. Request credits need ``CTRL.enable`` and the end of the walk.
     - bench run test=mesh_reset, with a mesh reset during a ring write and during a ring read, each checked for outcome and status
   * - R7
     - ``rst_n`` rises just before an edge, the mesh stop's synchroniser resolves a cycle before the slice's, and a credit granted in that cycle reaches counters still in reset, so the link runs a credit short for good.
     - medium
     - The mesh stop grants no snoop or response credit until four cycles after its own reset release, as the integration notes require.
     - bench run test=reset_skew, with the stop released one cycle ahead of the slice
   * - R8
     - The synchroniser that tells the ring node the mesh state was cleared by the ring reset, so the first packet after a ring reset saw a false value for a cycle.
     - medium
     - A synchroniser that carries one domain's state into the other is not reset by the receiving domain's reset.
     - bench run test=ring_reset, with an access in the first permitted cycle after a ring reset, during and after a mesh walk
   * - R9
     - In remap, 5,500 flops, 3,584 of them one-hot select rows, take 35% of a 76 x 76 um outline and leave 0.061 um2 for each remaining cell at 50%.
     - high
     - Each target's 56-to-1 mux is selected by the core map's 6-bit live index, which is static after boot.
     - cell and area count of the first synthesis, and the placed utilisation from the project's floorplan check
   * - R10
     - Six SRAMs fill 41.2% of a 78 x 262 um bank, and with 3,100 flops the bank is at 46.8% before any gate and 55.5% after synthesis, above the 53% required.
     - high
     - The outline is derived from the cell area and the macros at 53% (78 x 287 um), and the tile grows with it.
     - placed utilisation from the project's floorplan check
   * - R11
     - At the cut beside the notch corner, the lookup bus, the whole return bus into remap, the snoop flit out of remap and the misroute path make at least 346 wires against 328 usable tracks.
     - medium
     - Only the presence vector and the live index go into remap, and the snoop and response queues sit east of the corner. The count was redone in R19.
     - the top's global-route congestion report
   * - R12
     - No ASAP7 Liberty defines a mux, so the spare cluster as first named could not be built.
     - medium
     - The cluster is ``NAND2x1``, ``NOR2x1``, two ``INVx1``, ``XOR2x1``, ``AOI22x1`` and ``SDFHx1``.
     - the project's spare script, by type and distance
   * - R13
     - A "cell ceiling" of twice the estimate reads as a limit on synthesised cells, which the size check actually caps at 1.5 times that figure.
     - medium
     - No change to the value, because synthesis settings alone move the count by half. The figure is now called the cells setting.
     - the sign-off size check at each level
   * - R14
     - With X in way 0 and Y in way 2 of one set, A reads X at cycle 0, B reads Y at cycle 2, and C wants X unique at cycle 4 before A has written, but forwarding from B alone gives only the presence word of ways 2 and 3, so C misses A's update and C's write erases it (the tags fail the same way across the two tag SRAMs).
     - high
     - The forwarding source is chosen separately for each of the six SRAM words, as the newest older lookup that writes that word, and is held until the younger lookup's way mux has used it.
     - pipeline model, and bench run test=ordering
   * - R15
     - A's unique-read response waits for a response credit, B's unique read of the same line hits and snoops A at once, and A answers that it holds nothing, so both end up owners.
     - high
     - A snoop never leaves before any response that entered the response queue ahead of it, and the mesh must keep that order to each core. Both links are in the message model.
     - message model, and bench run test=ordering
   * - R16
     - When ``ring_rst_n`` falls just before a ``ring_clk`` edge, an asynchronous reset on synchronous-reset logic reaches some flops of the node and not others, so a request flop sets while the address flops clear and a stray write lands in a running slice.
     - high
     - Each reset is captured asynchronously and then passed through two plain flops on its domain's clock, so its assertion and its release are both synchronous.
     - the sign-off crossings check (reset scheme), not run yet, and bench run test=ring_reset
   * - R17
     - The ring input has no ready or credit, so a packet sent by an upstream node that leaves reset a cycle earlier is dropped and the ring hangs.
     - high
     - The ring master sends nothing until six ``ring_clk`` cycles after ``ring_rst_n`` is released, as the interface and the integration notes state.
     - bench run test=ring_reset, which sends in the first permitted cycle
   * - R18
     - The top's drop check had no current for the partitions, since only the SRAM power stood in the bank's limits.
     - medium
     - The sign-off drop check takes each hardened partition's power from its own run by default. The top's configuration must keep that default or state each partition's power, 18 mW of SRAM per bank included, and the M7 straps are sized for the whole tile. Not built yet, because the top is laid out later.
     - the sign-off drop check at the top
   * - R19
     - Once bank 0's eastbound return fields and the ring packet are counted, the channel cut at the notch corner needs 396 wires against 328 usable tracks.
     - medium
     - The ring runs south through a 6 um gap west of ``u_bank0``, and bank 0's eastbound return pins sit east of the corner. The recount in the plan, section Floorplan, gives 268 wires, 82% of the tracks.
     - the top's global route at placement (runs, top placement record): 369 partition nets cross the cut, because remap came out 69 um wide and moved the corner east of bank 0's pins. The wire budget of the tile channel record counts 313 nets that must cross the corner wherever the top's logic stands (bank 0's return fields included) and 441 measured after the tree, 91% of 486 usable tracks. On the tile of the tile closure record the wire budget counts 391 nets at the corner cut after the global route's repair, 80% of 486 usable tracks, and the tile routes in detail with 0 violations. Closed by that route, with the overflow left at the gaps' mouths under R11. The tile of the tile reference record counts 411 nets at the corner cut after repair, 85% of 486 usable tracks, and the tile ECO record keeps that global route; its ECO route (commit f61169e) leaves 4 router violations, two of them M6 shorts at remap's east edge, in the channel between remap and the notch.
   * - R20
     - Line X is a victim, and its back-invalidation to core 1 waits in the snoop queue for a snoop credit. Core 1 then evicts X, which misses and gets ``EVICT_MISS``, and the response leaves first. Core 1 reads X again, and the stale back-invalidation arrives after the new grant, where it cannot be told from a snoop of the new copy. The message model found this case.
     - high
     - A response never leaves before, or in the same cycle as, a snoop that entered the snoop queue ahead of it, and each response entry counts the older snoops still queued. With the rule of R15 both links are in lookup order, except that a lookup's response and its own snoop can leave together, and a stream in which every lookup snoops still runs at one lookup a cycle.
     - message model, and bench run test=ordering
   * - R21
     - The return fields bound for the queues ran west to the merge beside ``u_bank0`` and back east over ``u_bank1`` and ``u_bank2`` (tile channel record). The first version of the fix merged them towards ``u_bank2``, which sent the error flags from ``u_bank0`` east and back west to the registers, and the line bits under the snoop pins west of the ``u_bank2`` cut east and back.
     - medium
     - The return bus is merged towards its readers: the expander's fields, the error flags and the set go west, the queues' fields go east with their last OR at the first-stage register, and the error log has its own registers (plan, section RTL freeze).
     - equivalence of the old and new ``sf_return`` by Yosys (475 of 475 points), the bench, and the wire budget at the tile's placement (tile return record)
   * - R22
     - A lookup bus for each bank, driven beside its queue, would carry the new lookup once along the channel. But each of the queues of ``u_bank1`` to ``u_bank3`` then exchanges its count, push, pop and valid with the central issue logic, so the fewest nets that can cross the notch corner rise from 75 to 84 to 91, and the saving comes only if every queue sits over its own bank.
     - medium
     - Withdrawn. Unguided, the placer put the queues of ``u_bank2`` and ``u_bank3`` over ``u_bank1`` and in the gap beside it, and the placement overflowed by 6,778 wires. With the queues' registers held over their banks, global placement diverged three times. The shared bus stays.
     - the tile return record
   * - R23
     - The tile's channel overflows after the tree in every arrangement of the top's logic (R11, R19, R21), yet each bank leaves M6 almost empty. Giving the top M6 lanes between the bank's straps was reviewed before use, and two faults were shown: the lane obstructions were computed in the grid script, which runs before pdngen, so the bank's floorplan stopped (FLW-0981); and the abstract edit matched the first M6 rectangle in the LEF, which belongs to the VSS pin, so VSS grew over the VDD straps while the obstruction stayed whole.
     - high
     - The bank's M6 obstructions over the lanes are made after the grid (``POST_PDN_TCL``), and the abstract edit works only inside ``OBS`` and fails unless M6 ends with one strip more than there are lanes. A net that drops from the channel to the lowest lane (y = 201 um) adds about 170 um of wire, up to 150 ps, against the 60 ps reserved on the lookup and return paths; the global router chooses lanes by congestion, so the repair on global-route parasitics and sign-off must show these paths, and keeping the budgeted buses in the channel is left open.
     - the views step's own checks (FLW-0982 fails on the bank routed without the obstructions: 73 nets on M6 in the lanes), the tile's global route with lanes (tile lanes record), and the tile's sign-off timing once routed

First full pass
---------------

The first pass from RTL to GDS and sign-off (the bank, remap and top route records in ``runs/``), and the rebuild that ``make signoff`` judged (partition rebuild and tile route records), measured what the review rows name.

.. list-table::
   :header-rows: 1

   * - Row
     - Measured
     - Run
   * - R9
     - remap placed at 50.5% and routed at 54.5% of its 79 x 60 um core in the first pass, and routed at 56.1% with the larger spare share and hold margin of its closure layout, with taps and hold buffers
     - remap route record, partition rebuild record, sign-off placement figures
   * - R10
     - bank placed at 53.8% and routed at 55.3% with the SRAMs counted in the first pass, and routed at 56.1% in its closure layout
     - bank route record, partition rebuild record, sign-off placement figures
   * - R11
     - the tile's global route with the 11.94 um channel under the mesh stop left 11,441 wires over capacity, 98% of them horizontal, along that channel and in the gaps between the banks, and did not converge; the first placement with a 21 um channel had routed without overflow. With the queues at the notch corner and in the gaps beside ``u_bank1`` and the return bus merged in order, the placement routed globally with 550 wires over capacity after 10 extra iterations, and after the clock tree with 18,001. With the tree built by column, global routing leaves 6,459, and the detailed router 1,564 violations after 8 optimization passes, almost all of them on nets that the full channel above ``u_bank1`` pushes straight across that bank. With the channel measured to the mesh stop's edge (11.86 um) and both links spread along the notch edge, the wire budget counts 411 nets at the corner cut at placement (85% of 486 usable tracks) and 441 after the tree (91%), with 455 and 470 over ``u_bank1`` and ``u_bank2``, and the global route leaves 310 wires over capacity at placement and 9,146 after the tree. The inherent load at the corner is 313 nets (64%), so the finding stands: a 12 um channel needs less traffic than the queues in it bring. The return bus merged towards its readers (R21) left 14,065 after the tree, and with 15 M6 lanes over each bank (R23) the same tree routed globally with 1,493, most of them on M7 where nets come down to the lanes. With M7 opened to the global router over the partitions and the tile built on the banks' final lane abstract, the global route leaves 282 wires over capacity after repair, at the gaps' mouths and on M2 at the channel cuts (remap east cut 95%, notch corner 80% of usable tracks), and the detailed route ends with 0 violations in 25 passes, with routing, DRC and LVS passing in sign-off (tile closure record). The tile rebuilt in the tile reference record leaves 442 wires over capacity after repair, M2 over its usable tracks at every channel cut (155 of 128 east of remap) and the remap east cut at 95%, and its detailed route ends with 2 M6 shorts at remap's east edge. The overflow before detailed routing is still open
     - top route record, tile floorplan record, tile route record, tile channel record, tile return record, tile lanes record, tile closure record
   * - R12
     - every cluster has all seven cells (96 in the bank, 63 in remap, 78 at the top) and every logic cell has each type within 19.2 um; the clusters are 2.53%, 2.40% and 2.40% of the other cells' area in the final layouts of the bank, remap and tile, and some spare flops sit on clock nets of their own (``signoff/pending``)
     - ``scripts/spare_rule`` on the final databases
   * - R13
     - sign-off's size check passes at every level: bank 18,912, remap 16,237 and top 12,655 logic cells against settings of 44,000, 40,000 and 24,000
     - sign-off size check
