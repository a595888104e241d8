sf_bank spare flop spines on M5 and hold margin
===============================================

Commands, from the bank's placed database at f8d827a with the edits this record describes::

  make bank-grt bank_CORES=5
  make bank-eco bank_CORES=5
  make bank-eco bank_CORES=5      # ECO stage only, after the spine leaf swap (aa0750e)
  signoff run signoff/sf_bank.toml -j 5 --record

All ran on 2026-12-22, pinned to five cores of a machine shared with other runs.
The spine trials A to D are described in the bank spares record.

Why the spines read 81 ps
-------------------------

The default-width trial (run D) left the spine ``clknet_leaf_38_clk_regs`` at 81.3 ps of clock-pin slew at TT with global-route parasitics.
Its guides show where the wire went::

  clknet_leaf_38_clk_regs  BUFx24 at (32.1, 75.3)  spare 5, working 1, y 6.8..144.2
  guides: M3 141 um, M4 24 um, M2 10 um

Both arms run on M3, and the arm to ``presence_from_write[3]`` takes a 16 um jog east on M4 before it turns north.
M3 has 36.3 ohm/um in the platform's RC table and M5 19.3, so a 137 um spine on M3 has the resistance of one on M5 that is twice as long.
The global router gives the clock layers (M4 to M6) only to clock nets that drive no flop, and a spine is a leaf, so it gets the signal layers (M2 to M6) and the cheapest vertical layer.

The wide wire of run C does not mend this.
Every routing layer's width table steps from one track to five (M3 0.018 then 0.090 um, M4 and M5 0.024 then 0.120, M6 0.032 then 0.160), so a double width is illegal on every layer, and not only where run C's Rect Only markers lay.
A five-track wire would be legal but needs a taper at each pin, which is the shape that the ``RECTONLY`` rule forbids.

Fix
---

The spines keep the default width and are routed on the trunks' layers:

- The tree hook builds the spines as in the trials, in pieces of up to six spare flops with one ungated working flop, on the tree's own leaf buffer moved to the middle of the piece and made a BUFx24. It marks each spine net with the property ``bank_spine``.
- Spare flops within 25 um of an ungated working flop are hung on the nearest leaf that is not a spine, before ``post_cts.tcl`` runs, so that no near flop lengthens a spine's far end (run B).
- The bank's global route stage (``bank_global_route.tcl``, ``SPINE_ROUTING_LAYERS``) routes all nets, then the 13 spines alone on M4 to M6, and reads every other net's route back from a segment file before the repairs on global-route parasitics, which therefore time the spines as they will be routed.

Re-routing run D's spines on M4 to M6 took ``clknet_leaf_38_clk_regs`` from 81.7 to 45.8 ps at TT with no other change, and the worst spine pin moved from the working flop to the far spare flop.

From the tree step::

  [INFO FLW-0955] clknet_leaf_38_clk_regs: 5 spare flops from spare_0_flop to spare_4_flop and presence_from_write\[3\]$_DFF_P_, 137 um tall
  [INFO FLW-0957] 56 spare flops on 13 spines, 0 left on leaves of their own
  [INFO FLW-0958] 23 spare flops within 25 um hung on the nearest ungated leaf that is not a spine
  [INFO FLW-0934] 0 spare flops moved to ungated leaves of working flops, 0 left on leaves of their own over 25 um from one

From the global route stage::

  [INFO FLW-0959] 13 spines routed again on M4-M6
  [INFO FLW-0960] clknet_leaf_38_clk_regs: clock-pin slew 48.7 ps at spare_0_flop/CLK (slow corner), guides M4 22, M5 141, M3 3, M2 3, M1 3 um
  [INFO FLW-0960] clknet_leaf_32_clk_regs: clock-pin slew 50.7 ps at spare_63_flop/CLK (slow corner), guides M1 3, M2 3, M3 3, M4 25, M5 140 um

At TT with global-route parasitics the worst spine pin reads 45.5 ps (``spare_63_flop``), and ``scripts/spare_rule`` passes on ``4_cts.odb`` and ``5_1_grt.odb`` (96 of 96 spare flops on 26 nets that also clock working flops).
Global routing had no overflow, with M3 the fullest layer at 38.2% and M5 at 14.7%.

Hold margin
-----------

Sign-off's worst FF hold paths at 36feafa were a spare flop on a leaf of its own (+1.27 ps), which the spines remove, and ``tag_update_set`` to ``presence_update_set`` (+3.47 ps).
Raising ``HOLD_SLACK_MARGIN`` to 20 ps asks the tree step to buffer every one of 4,416 endpoints under the margin, and it ran out of buffers in run A, so the tree keeps 15 ps here.
The spine layout was routed with the margins of 36feafa, and after routing one path alone lies under 8.3 ps at FF::

   -1.79 spare_0_flop/QN -> write_presence_word[15]$_DFF_P_/SI
    8.33 spare_84_flop/QN -> spare_86_flop/SI
   10.62 spare_56_flop/QN -> compare_tag_words[145]$_DFF_P_/SI

It is a direct scan hop from the far end of the spine ``clknet_leaf_38_clk_regs`` (clock at 182 ps) to a flop behind ``u_write_gate`` (233 ps, latest arrival).
The repair at global route saw it at +16.9 ps and left it, because the global route gave its scan net 10.0 fF against 5.7 fF extracted and the spine 39.9 ps of slew at that flop against 27.2 ps, so the flop's clock-to-output fell from 63.1 to 51.9 ps and the wire from 10.9 to 5.9 ps.
The skew of the hop is 51 to 52 ps in both.

The ECO stage could not mend it: ``spare_0_flop`` is already RVT, no other cell lies on the path, and the spare-leaf swap skipped the spine because a working flop shares it.
The stage now treats a leaf marked ``bank_spine`` like a leaf of spare flops::

  [INFO FLW-0946] 1 spare flop leaf buffers swapped to a slower threshold
  worst slack min 1.84

A BUFx12 at RVT would give +2.8 ps but changes the footprint, so it needs a new route.

While checking the ECO stage we found that it passes its margins to ``find_timing_paths -slack_max`` as ``margin * 1e-12``, while the timer reads picoseconds.
On the final database ``-slack_max 9`` finds 2 paths and ``-slack_max 9e-12`` none, so ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` have acted as 0 ps on every level, and raising the hold margin to 8 ps (as in the trials) changes nothing.
The fix is one line in a script that remap's and the tile's ECO stages share, and it would change their layouts, so it is left for a run that rebuilds them.
``ECO_HOLD_MARGIN`` stays at 3 ps.

Routing and sign-off
--------------------

The detailed router was clean after seven passes (7,866, 1,414, 1,007, 28, 4, 4 and 0 violations) in about 2 h 45 min on five loaded cores, with no violation on a spine net at any pass.
``scripts/spare_rule`` passes on the final database (96 of 96 spare flops on 26 nets that also clock working flops, every spare type within 15.2 um of every cell, spares 2.52% of the other cells).

``signoff run signoff/sf_bank.toml -j 5 --record`` took 34 minutes and fails on the clock-pin slew of two spine working flops alone::

  FAIL  clocks       8 of 10 items passed, 1298 s
          fail slew/func/TT: 64.95 ps (at most 60), presence_from_write[2]$_DFF_P_/CLK; 2 of 3664 pins over
  SIGNOFF FAIL sf_bank (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Equivalence, RTL, bench, gate-level simulation, slack, electrical, routing, DRC (47 windows), LVS, IR, power and mutants pass.
The run's figures were recorded in a scratch checkout and are not kept, since the layout is not the flow's; the lock check was not applicable there.

Extracted at TT, the spare flops' ends of the four tallest spines read 24 to 32 ps and the working flops' ends 43 to 65 ps::

  clknet_leaf_32_clk_regs  presence_from_write[2]   65.0   spare_63_flop 30.5
  clknet_leaf_34_clk_regs  presence_from_write[1]   61.3   spare_42_flop 29.8
  clknet_leaf_39_clk_regs  presence_from_update[2]  44.9   spare_21_flop 31.0
  clknet_leaf_38_clk_regs  presence_from_write[3]   42.7   spare_0_flop  32.1

With global-route parasitics the same spines read at most 45.5 ps, at the spare flops' end, so the global route's estimate of the working flop's arm was optimistic by about 20 ps.
The driver stands at the middle of each spine's extent, but the two arms are not alike: the spare arm carries five pins at 13 um spacing, and the working arm one pin at the end of some 70 um and the dense logic around it.
The next run should place each spine's driver at the point of equal delay, which lies north of the middle, or judge the arms with a detailed route of the spines alone before the whole route.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 36feafa (sign-off)
     - Run D (global route)
     - This run
   * - spare flops on a net with a working flop
     - 40 of 96
     - 96 of 96
     - 96 of 96 (spare check on the final database)
   * - worst spine clock-pin slew at TT (ps)
     - no spines
     - 81.3, global route
     - 45.5 global route, 65.0 sign-off (over 60)
   * - worst clock-pin slew at TT, sign-off (ps)
     - 43.0
     - not routed
     - 64.95, 2 pins over 60
   * - setup at SS, TT, FF, sign-off (ps)
     - +40.1, +101.5, +135.1
     - +20.8 flow, SS
     - +9.6, +97.9, +131.0
   * - hold at SS, TT, FF, sign-off (ps)
     - +10.9, +9.4, +1.3
     - not routed
     - +14.9, +14.3, +1.8
   * - router violations
     - 0
     - not routed
     - 0 after 7 passes
   * - LVS, routing, equivalence
     - pass
     - not run
     - pass
   * - design area, utilisation (flow)
     - 56.1% (sign-off)
     - 12,334 um2, 57%
     - 12,205 um2, 56%

.. image:: sf_bank_spines.png

The picture shows the final layout without fill: SRAMs in blue, spare flops in red, the spines' routes on M4 to M6 in orange, their drivers in dark blue and their working flops in green.

Open and unchecked
------------------

- Sign-off fails on clocks: two spine working flops read 61.3 and 64.95 ps of clock-pin slew at TT against 60. The layout is therefore not signed off.
- Hold at FF is +1.8 ps against the 6 ps that flat timing needs, on the one scan hop described above.
- The ECO stage's margins act as 0 ps (unit), which is not mended here because the script is shared with remap and the tile.
- Setup at SS fell from +40.1 to +9.6 ps, on ``lk_valid`` to the enable of ``u_lookup_gate``, a port path whose budget counts from the registers' mean clock arrival. It was not looked into.
- ``make checks`` and flat timing were not rerun, and the lock check was not applicable in the scratch checkout.
- The pending row ``spare_flop_clocks`` and the README were not changed.
- The flow keeps the bank's tree hook and route stage of commit f8d827a, because this layout fails sign-off's clock check where the kept layout passes, and its setup at SS is 30 ps lower. The spine hook, the spines' own route stage and the spine leaf swap stay on the trial's commit 6bf0679 and are not in the flow. The ECO margins were mended separately (commit 83e94f8).
