Tile: port budgets read on the right parasitics, repair on estimated new nets
============================================================================

The tile closure record (``runs/2026-12-22-tile-closure.rst``) ended with the tile's ECO stage reporting +6.9 ps of hold after its repair, while sign-off read -51.8 ps on the same layout, on the request link's inputs into the request queue's words.
This run finds the cause of that gap and of most of the slew that the ECO stage left, fixes both in every stage that reads the constraints after the tree, and rebuilds the tile from its tree stage on the bank rebuilt by its ECO stage with the same fixes.

The partitions' ECO stages and the tile up to its routed base were built by the scripts of commit 501fd57, and the failed ECO stage, flat timing and own checks ran at 83ba7e4.

Commands::

  make -j2 bank-eco remap-eco bank_CORES=8 remap_CORES=3
  make top-views
  make top-eco top_CORES=10
  signoff run signoff/sf_bank.toml -j 3 --record --out build/signoff/sf_bank
  signoff run signoff/sf_remap.toml -j 3 --record --out build/signoff/sf_remap
  signoff run signoff/sf_remap_respin.toml -j 3 --record --out build/signoff/sf_remap_respin
  signoff run signoff/sf_slice.toml -j 4 -D layout=base --out build/signoff/sf_slice.base
  scripts/flat_timing --remap-alone --threads 4 --results build/checks/flat_base   # links to the final netlists and SPEF
  scripts/spare_rule, scan_shift_sim, slvt_share, utilisation, ir_split on the same databases

.. image:: sf_slice_reference_routed.png
   :width: 360

The tile's routed base of this run, M2 to M7, before its ECO stage.

Trials on the closure base ran as flow variants of their own (``ecotry``, ``ecotry2``, ``ctstry``, ``ctstry3``, ``grttry``) with the stage scripts named below.

Reference register of the port budgets
--------------------------------------

The constraints take each port's delay from the register nearest the mean clock arrival (``at_mean_arrival``), which is picked when the constraints are read.
The ECO stage read the constraints first and the extracted parasitics after them, so the reference was picked on wires without load.
Loading the closure tile's final database both ways gave, for the same hold path::

  constraints, then parasitics:  worst slack min -6.91    reference u_scheduler.queue[1].u_queue.slot[1].word_q[0]
  parasitics, then constraints:  worst slack min -51.78   reference u_out_queue.u_snoop.slot[9].word_q[35]

The second is sign-off's figure to the hundredth of a ps, so the stage's hold repair had stopped 45 ps short of the request-link paths.
Every session that reads the constraints after the tree now reads the parasitics (extracted, or estimated from placement or the global route) before them and again after them, since a port load set after the parasitics is timed wrongly until they are read again: ``eco_repair.tcl``, ``eco_timing.tcl``, ``respin_timing.tcl``, ``top_cts_repair.tcl`` and ``top_global_route.tcl``.

Repair on new nets
------------------

The ECO stage's buffer repair inserted 55 buffers on the closure tile, and sign-off then found 96 pins over the slew limit, most of them on the nets those buffers drive (``wire5255`` to ``wire5309``, up to 692 ps)::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.

A net that the repair creates has no extracted parasitics, so the repair timed it with the kit's wire load model.
The stage now estimates the placement parasitics of every net first and reads the extracted ones over them, so a new net is estimated from its pins' places.
The repair had also taken the hold delay cell ``HB1xp67`` as a wire buffer (``wire5255``), because the hold delay cells were freed before it; they are now freed only for the hold repair, in the ECO stage, the tree's repair and the global-route stage.
Since the estimate of a new net still misses the detours that the router takes in the channel, the tile runs the ECO repair twice, the second time on the parasitics extracted after the first (``top_ECO_SECOND_PASS``).

The trial ECO on the closure base with the new order (``ecotry``) ended::

  [INFO RSZ-0032] Inserted 238 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 6.59
  worst slack min 4.95

with slew still over the limit on ``scan_mode`` (619 ps) and on the clock gate copies' test enables (528 ps).

Tree stage
----------

- The tree repair runs in a session of its own, which did not set the flow's cell list, so the repair was free to use every cell: it had resized two spare flops to ``SDFHx2`` (tile closure record). It now sets the list.
- The builder left the ring request synchroniser, 80 um west of the nearest tree buffer, on a trunk net, and the spare flops of the west edge were hung there beside it: 245 ps of clock-pin slew at TT. A register on a net that also drives tree buffers now gets a leaf buffer of its own (``top_post_cts.tcl``)::

    [INFO FLW-0950] 6 registers on tree net clknet_3_2_0_clk_regs moved to a leaf buffer of their own

- The builder sizes its buffers against the kit's 320 ps, and the routed tile read up to 78 ps at TT on the registers of gated leaves, against 60. A tree buffer whose clock pins read over 45 ps at SS on the placement estimate is sized up one step at a time (``CLOCK_PIN_SLEW``). On the closure placement the worst clock pin went from 201.5 to 58.1 ps on that estimate::

    [INFO FLW-0955] 29 tree buffers sized up for clock-pin slew

- ``buffer_ports`` left ``scan_mode`` without a buffer, its net reaching the five partitions and an inverter from the pin alone. An input that still drives more than one pin now gets a buffer beside its pin (``top_place.tcl``, ``FLW-0956``).

Port register clocks
--------------------

Sign-off holds the registers on the links' port paths within 55.5 ps of their mean clock arrival at every corner; the closure tile read 98 ps at SS.
The tree builder balances the top's registers against the partitions with chains of delay buffers in front of each clock gate and trunk, and the port registers spread over about 280 ps at SS: the snoop flit registers behind the port gate latest, the credit and valid registers on the register tree's leaves earliest.
Three ways of moving them were tried and none is kept:

- In the ECO stage, buffers in front of the early leaves (74 on the closure base). The changed tree nets were routed again through the crowded channel, the leaf buffers behind them read up to 470 ps of input slew, and timing fell to -52.2 ps setup and -102.0 ps hold.
- In the global-route stage, the same buffers made in the database; the repair that follows in that session stopped (``EST-0104``, inconsistent parasitics state). Moved to the tree repair's session, on a global route made there, 101 buffers took the spread on the next stage's global route to 780 to 951 ps. The buffers shared their names with their nets, and the flow's SPEF reader took the nets' inner nodes for pins of the buffers (``STA-1652`` on 1,001 lines), so that tile was stopped before its ECO stage.
- By tree node, as high as the registers below are all port registers, adding buffers in front of early nodes, moving late nodes up past the buffers in front of them, and moving port registers off a shared leaf to a branch of their own, in three rounds on a global route each. The spread read on one global route and read again on a fresh route of the same tree differed by 50 to 90 ps at the same registers (808.6 ps mean before a round, 853.2 and then 763.4 ps after the next two), so the rounds did not converge.

The spread is read on global-route parasitics because on the placement estimate the credit registers read late, where the routed tile has them early.
The tile's global-route stage now reports it (``top_port_clocks.tcl``, ``FLW-0957``), and port skew stays open.

ECO route on the rebuilt tile
-----------------------------

The rebuilt tile's ECO route stopped in its first pass before it changed anything::

  [ERROR DRT-1231] Pin u_scheduler.queue\[0\].u_queue.slot\[3\].word_q\[12\]$_DFF_P_/D does not have access point

The flop and its neighbours stand exactly where the routed base has them, and the pin's net (``lookup_stop[0]``) is not one that the repair changed.
The router's pin access step gives that pin one preferred access point, at 123.705 290.097 um, where the kept wire of ``lookup_stop[0]`` ends on M2 with no V1 of its own over the pin.
The route stopped the same way at 8 threads instead of 10, with ``-min_access_points 4``, and with via-in-pin access on M1 (which stopped on eight other pins).
With that one net's wire removed the route ran on, from 5,153 violations after its first pass to 87 after its ninth, where the trial was stopped.
A check that routes again every kept net with a pin under no V1 of its wire found 6,938 such nets on the same layout, since most pins are reached otherwise, so it was dropped.
The ECO route now starts again, at most three times, with the nets of the pins that the router names in ``DRT-1231`` unrouted (``eco_unroute.tcl``)::

  [INFO FLW-0993] lookup_stop\[0\] routed again for u_scheduler.queue\[0\].u_queue.slot\[3\].word_q\[12\]$_DFF_P_/D

The restarted route then converged to 4 violations and kept them through its last passes::

  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 4.
  [ERROR FLW-0973] the detailed router left 4 violations

Two of them are the M6 shorts that the base route had left as well (``inst:u_remap`` against ``mr_valid`` and ``mr_status[1]`` at remap's east edge, x = 81.0 um), where the via stack onto a remap pin on M4 reaches into remap's M6 obstruction; the other two are spacing markers against ``u_bank2``'s edge on M6 and M2.
The ECO stage therefore ended without a layout, and the tile of this run is its routed base, before the ECO stage.

Results
-------

The base tile was judged by sign-off with ``-D layout=base`` (``build/signoff/sf_slice.base``), which also takes the partitions' pre-ECO GDS, so its LVS and DRC cell checks compare the wrong bank cell (``sf_bank is not drawn as in its library``) and its ``levels`` and ``record`` checks do not apply; it was not recorded.
The DRC rules themselves pass on 260 of 1,296 windows.

.. list-table:: Tile, closure record against this run's routed base (no ECO stage)
   :header-rows: 1

   * - Figure
     - Tile closure record (after ECO)
     - This run (base)
   * - Global route, wires over capacity after repair
     - 282
     - 442
   * - Global route, setup and hold after repair (flow)
     - -63.2 and -68.2 ps
     - +3.0 and -34.1 ps
   * - Router violations
     - 0
     - 2 (M6 shorts at remap's east edge)
   * - Setup at SS
     - -16.7 ps, 1 endpoint
     - -9.5 ps, 2 endpoints
   * - Hold at SS, TT and FF
     - -47.2, -49.3 and -51.8 ps
     - -25.4, -20.0 and -23.3 ps (70 endpoints at FF)
   * - Port skew at SS, TT and FF
     - 98, 79 and 67 ps
     - 150, 105 and 81 ps
   * - Clock-pin slew at TT
     - 245 ps, 23 pins
     - 90.5 ps, 11 pins (snoop queue words)
   * - Signal slew at SS, capacitance
     - 753 ps on 96 pins, 27.6 fF on 6 drivers
     - 493 ps on 74 pins, capacitance met
   * - Static IR drop, tile and a bank
     - 0.55% and 0.71%
     - 0.48% and 0.64%

The spare flops' clock-pin slew is gone, and hold before any ECO is half of what the ECO stage left before.
Port skew is worse: the snoop queue's words behind their gated subtrees arrive at 0.898 ns against a mean of 0.747 ns at SS.
The last clock-pin slew is on gated leaves that the tree repair's estimate read under 45 ps.

Not done
--------

- The ECO stage did not finish (above), so neither its second pass nor its threshold swaps ran on this tile, and the tile was not judged with ``--record``.
- Revision B's tile was not built on this base, because it starts from the ECO stage's layout.
- The remap-edge shorts need remap's abstract or pin access changed; the M6 obstruction of remap's abstract reaches its east edge.
