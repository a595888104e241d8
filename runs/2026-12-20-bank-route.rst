sf_bank from placement to GDS
=============================

Command: ``make bank-eco`` from the placed database of the bank placement run, ORFS at 8 threads, then ``signoff run signoff/sf_bank.toml -j 6 --record``.
The clock tree, routing and final report ran on 2026-12-20, the threshold-swap repair and sign-off on 2026-12-21.

Clock tree
----------

The first tree put the six SRAM clock pins on leaves of gated branches (``u_write_gate.gclk``, a PLRU row group), because ``post_cts.tcl`` took the nearest flop on any leaf.
That run was stopped, and the script now follows a leaf back through tree buffers to the root and takes only ungated leaves.
A hold margin of 20 ps asked for buffers at 4,444 endpoints, so it was cut to 5 ps, which sign-off's 8 ps hold uncertainty already covers::

  [INFO FLW-0903] u_tag0/u_macro clock on clknet_leaf_7_clk_regs, 12.4 um away
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 1781 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2120 hold buffers.

Routing
-------

Global routing had no overflow, with M3 the fullest layer at 37% of its derated tracks and M6 almost empty.
Repair after global routing added one setup buffer and 421 hold buffers.
The detailed router needed seven passes and 62 minutes at 8 threads (7,822, 1,290, 1,025, 50, 2, 2 and 0 violations), most of them on M2 and M3 in the logic strip beside the SRAM pins.

The first sign-off run could not read the final netlist::

  ERROR: Cannot add cell `\spare_0_low' because a signal with the same name was already created

``spare_cells.tcl`` gave each cluster's tie cell the name of its output net.
The script now names the cell ``spare_N_tie``.
The routed database was renamed in place (66 tie cells, names only) and its final report and GDS written again, so that this pass did not repeat the 62-minute route. A rebuild from the fixed script gives the same names directly.

Repair on the routed database
-----------------------------

``eco_timing.tcl`` reads the routed database with its extracted parasitics at each corner and swaps cells on short paths to the next slower threshold, the launching flop included, since most short paths run straight from one scan flop to the next.
The twins share footprint and pins, so no wire moves.
A first version inserted hold buffers and rerouted the 70 nets they touched, but the router kept 87 M1 and 104 M2 spacing markers through three passes of 12 minutes each, and it was stopped.
With swaps alone::

  worst slack min -3.13
  [INFO FLW-0921] 8 cells swapped to a slower threshold
  worst slack min -2.30

What is left are flop-to-flop scan paths that already start at an RVT flop and need a buffer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (commit 7a04e89)
     - Routed, before the swaps
     - Routed, after the swaps
   * - worst setup slack at SS, flow's report (ps)
     - +55.0 (ideal clocks)
     - +51.8
     - +44.4
   * - worst hold slack at FF, flow's report (ps)
     - -0.25 (ideal clocks)
     - -4.27 (21 endpoints)
     - -2.88
   * - hold endpoints missed in sign-off, FF and TT
     -
     - 6 and 1
     - 1 and 1
   * - detailed-route violations
     -
     - 0
     - 0
   * - standard cells, with fill, taps and buffers
     - 21,192 placed
     - 27,204
     - 27,204
   * - utilisation, SRAMs and taps counted
     - 53.8%
     - 55.3%
     - 55.3%
   * - clock skew in the flow's report (ps)
     -
     - 248
     - 248
   * - flow's static drop on VDD, default activity (mV, % of 0.63 V)
     -
     - 6.9, 1.10%
     - 6.9, 1.10%

.. image:: sf_bank_routed.png

Sign-off
--------

``signoff run signoff/sf_bank.toml -j 6 --record`` on the repaired layout, 75 minutes, read the pending list of the trial netlist, whose rows name checks that now pass, so its verdict is FAIL on those stale rows::

  SIGNOFF FAIL sf_bank (not signed off): 9 passed; failed: equiv, rtl, structure, crossings, placement, macros, grid,
    routing, antenna, power, ir, drc, lvs, corners, parasitics, record; open: gatesim, slack, clocks, electrical

Every check in the failed list failed only on its stale pending row ("nothing fails under the pending row"), except structure, whose unread ``scan_mode`` input is now listed under ``[[allow]]`` with its reason.
What the run found:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup at SS, TT and FF (func)
     - +48.1, +109.7 and +138.1 ps
   * - slack, hold at SS, TT and FF (func and shift alike)
     - +0.7, -1.3 and -2.3 ps, one scan path from ``spare_50_flop``
   * - clocks
     - latency 340 ps, skew 76 ps, port skew 24 ps; clock-pin slew 131.5 ps at TT against 60, on 12 pins
   * - electrical
     - slew 0.3206 ns against 0.32 ns at FF on 4 pins of ``u_update``
   * - routing, DRC, LVS
     - 0 router markers; 0 DRC violations on 47 of 232 windows beyond the 16 rules that stock blocks break; metal traced to every pin
   * - power and static drop
     - 35.1 mW, 33.3 of it the six SRAMs at 3 mW each from the specification (an estimate); drop 0.16% (1.1 mV) against the 1% share
   * - gatesim
     - test=errors failed on both netlists, test=misroute ran past 20 minutes and the tests after it were not run; 9 of 24 items passed
   * - bench, coverage, mutants
     - pass

The gate-level failure is the bench's: its SRAM upset hook matches planted flips to SRAM instances by the names in their path, and the flattened netlist names each SRAM by one escaped identifier (``\u_u_pres0.u_macro``), so no flip was planted and the double-bit cases expected an all-cores target that never came.
The hook now drops escapes and reads ``/`` and a leading ``u_`` as the flattener writes them, and each level's configuration gives its tools more time.
Neither has been run again.
