Tile global route with M7 open over the partitions
==================================================

Commands: ``top_global_route.tcl`` through ORFS in a scratch work folder (4 threads) on the tree database of the tile built from synthesis on the bank's lane abstract (tile lanes record), first as it was, then with ``top_route_layers.tcl`` as committed in 5278426.
The scratch folder and its logs were lost with the machine, so the figures below are the ones read from those logs before it was replaced; no picture of this run was kept.

Cause
-----

With the bank's M6 lanes open, the tile still routed globally with about 1,500 wires over capacity, most of them on M7 along the banks' north edge.
A probe of the global router's capacity per global cell showed no M7 capacity at all over the banks and remap, although the tile owns M7 there.
The global router closes the top routing layer over a block whose obstructions reach the layer below it: when it extends the obstructions of an instance, a block obstructed up to one layer below the router's top layer is obstructed on the top layer too.
Our partitions obstruct M1 to M6, and the tile's top layer was M7, so every M7 track over the five partitions, and over each bank's M6 strap rows, was taken away.
Nets bound for the lanes or running north and south over the banks then had to use the gaps.

Fix
---

``top_route_layers.tcl`` names M8 as the global router's top layer, with its whole capacity taken away, so that M7 is no longer the top layer and keeps its tracks over the partitions.
The stage sets the signal layers back to M2 to M7 before it writes the guides and the database, and it fails (FLW-0986) if any guide lies on M8.
``make top-guide-check-fails`` puts one guide on M8 in the tile's tree database and expects that failure; on the database built by make it gave ``[ERROR FLW-0986] 1 global-route guides on M8, above the tile's top layer``, and the same database without that guide passed.
The repairs on global-route parasitics are now followed by detailed placement, a new pin access and a full global route.
An incremental route after the repair did not end while overflow was left in the channel, and a route on stale access points left pins without a route (EST-0026), which read 131 ps of hold where the same database with fresh access read 68 ps.

Results
-------

.. list-table:: Same tree database, before and after
   :header-rows: 1

   * - Figure
     - M7 top layer
     - M8 at no capacity
   * - M7 capacity over the tile (global cells x tracks)
     - 812,100
     - 1,373,283
   * - Wires over capacity, first global route
     - 1,493
     - 422
   * - Setup before repair (global-route parasitics)
     - -191.7 ps
     - -80.6 ps (only ``u_bank3`` and ``u_bank2`` ``lk_tag[16]``)
   * - Wires over capacity after the stage's repairs
     - not run to the end
     - 477 (M2 122, M4 152, M6 162)
   * - Setup and hold after the stage's repairs
     - not run to the end
     - +12.7 ps and -31.1 ps, TNS 0

The 477 wires left over capacity sit at the gaps' mouths (x = 80 to 120, 160 to 200 and 260 to 280 um, y = 270 to 296 um).
The hold misses left after the repair are scan paths between neighbouring words of the response and snoop queues (worst -31.1 ps) and the snoop queue's word from ``u_return`` (-16 ps); the repair stopped at -31 ps (RSZ-0064).

Unchecked
---------

- The detailed route on this global route was started and stopped at the end of the session, in its first iteration, so whether the 477 wires over capacity route clean is not known.
- The figures above were measured on the scratch tile built on the bank's abstract before the bank was rebuilt with its lanes.

Build by make on a new machine
------------------------------

The machine was replaced, so the partitions were built again from an empty build folder at commit 76807b2 (``make bank-eco bank_CORES=8`` and ``make remap-eco remap_CORES=6`` side by side), judged by ``signoff run ... --record``, and the tile was built by ``make top-eco top_CORES=8`` on their views.
The bank's detailed route ended with 0 violations, and its views passed the lane check (no bank wire in the top's M6 lanes).

.. list-table:: Sign-off of the rebuilt partitions
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Failed items
   * - sf_bank, with M6 lanes
     - SIGNOFF FAIL
     - +7.7 ps
     - -3.2 ps at FF, 1 endpoint
     - slack (``spare_0_flop/QN`` to ``write_presence_word[3]$_DFF_P_/SI``), electrical (slew 0.3249 ns against 0.32 on 13 pins at SS, ``_12562_/A1``)
   * - sf_remap
     - SIGNOFF PASS
     - +30.5 ps
     - +8.4 ps
     - none

The bank's ECO stage only swaps thresholds and had left hold at -7.9 ps before its swaps (``worst slack min -7.89``, then -3.22).
The same buffer repair and ECO route that the tile's ECO stage runs were started on the bank as a separate variant; in it the repair inserted 3 slew buffers and 51 hold buffers and routed 95 nets again. That variant is not yet judged by sign-off.

The tile's global-route stage on the real lane abstract did not reach its end:

.. code-block:: text

   Total          4044792        538329           13.31%            11 / 13 / 625
   worst slack max -151.5
   worst slack min -178.4
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_return.result_line\[8\]$_DFF_P_/QN'.

After the tree's own repair on placement parasitics the tile read -29.1 ps of setup and +4.4 ps of hold, so global-route parasitics move hold by about 180 ps. The paths behind that drop were not read in this session, and they are the first thing to read in the next run. The hold repair on global-route parasitics then failed on a register of ``u_return`` and the stage wrote no database.

.. image:: sf_slice_m7_tree.png
   :width: 360

The picture is the tile's tree database from make, drawn by ``make top-review CHECK_ODB=4_cts.odb`` with its global route's crowded cells; its wire budget reads 68% of the usable tracks at the mouth of the gap east of ``u_bank3`` and 78% at the channel cut above it.

The bank's buffer-repair variant did not finish: its ECO route ended with ``[ERROR FLW-0973] the detailed router left 1 violations on the routed nets``, so it was not judged.
Revision B's remap was rebuilt on the new base (``make respin-remap-eco respin-remap-checks``): its gate count (29 gates for the misroute log) and its base-layer XOR passed.
Its first whole sign-off run errored on nearly every item, because ``make respin`` and ``make respin-remap-synth`` had not been run before it, so the patched design files and netlist were missing. Run again after both:

.. code-block:: text

   OPEN  routing      4 of 6 items passed, 252 s
           fail rules/Lef58EolKeepOut/M4: 3 ... clknet_0_u_registers/g_bucket[69].gated_clk and u_lookup/net1867 at 73.337 36.480 um
   FAIL  drc          3 of 4 items passed, 374 s
           fail pending/*: nothing fails under the pending row sf_remap_respin:drc: remove the row
   SIGNOFF FAIL sf_remap_respin (not signed off): 26 passed; failed: drc, record; open: routing

Setup was +28.7 ps at SS and hold +8.4 ps at FF. The drc and record items failed only on pending rows that no longer fail, which were removed afterwards, together with the base-layer XOR row. The run was not repeated after that edit.
The four M4 markers are the ones that the held router patches were meant to remove. They came back on this base, and the cause was not read.
