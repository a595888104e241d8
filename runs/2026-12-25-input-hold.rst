Input hold margins in the tile's ECO stage
==========================================

Flat timing of the credit loop layouts missed hold in shift by 0.5 ps at SS (``scan_in[24]`` into the snoop queue's slot 10) and 1.1 ps at FF (``scan_in[16]`` into remap's core map), and revision B's by 0.6 and 4.8 ps, where the tile's sign-off read +38.1 and +18.8 ps on the same paths (tile sign-off record).
Flat timing references every input to the register nearest the mean of all registers, the partitions' included, and that register's early clock arrival lies well before that of the tile's own reference.
Remap's clock entry adds to the difference at remap's pins.
Both effects stand outside the tile's own timing, which is what its ECO stage repairs against, so the stage left the inputs with its usual 5 ps of margin and no more.

The clock entry trial changed the tree to mend the second effect and was not kept.
Here we left the tree alone and gave the inputs the difference as extra hold margin, in the tile's ECO stage on the routed database, which is the stage that closes the last misses.
The ECO stage now takes ``ECO_INPUT_HOLD_MARGINS`` (clock, ports and margin), lowers those inputs' minimum input delay by the margin for its hold repair alone, on the reference register that the constraints chose, and sets it back to 0 before it writes the constraints (``flow/scripts/eco_repair.tcl``).
The tile gives the scan inputs of ``clk`` 40 ps, from the 38.6 ps seen at SS, and the link inputs (``req_valid``, ``req_flit``, ``snp_credit``, ``rsp_credit``) 8 ps, from the 7.6 ps seen at FF on ``req_flit[37]``.
The link inputs' hold at SS already exceeds 40 ps (47.8 ps at worst in the tile's sign-off), so they need only the fast corner's difference.
The scan inputs carry data in shift alone, at 10 ns, so their delay costs no setup.

The stage ran again on the routed base of the credit loop record, at commit 7a9b6a0 with 12 threads, and the rest followed on its layout::

  make top-eco
  make flat-timing FLAT_TIMING_THREADS=8
  make respin-top-eco flat-timing-respin respin-top-checks
  signoff run signoff/sf_slice.toml --record -j 6
  signoff run signoff/sf_slice_respin.toml --record -j 6

A first attempt repaired those inputs in the stage's pre-repair hook, ahead of the buffer repair, and stopped there on a net that its hold buffers had split (``RSZ-0074``, failed to build tree from global routes for ``load_slew1950/Y``), so the lowered delays now surround the stage's own hold repair.

ECO stage
---------

The first repair found 496 endpoints short of the margin, against 173 before, and inserted 154 hold buffers, against 77.
Each route ended with 0 markers::

  [INFO RSZ-0032] Inserted 154 hold buffers.
  [INFO FLW-0947] 506 nets to route again, 0 of them left without a wire by the repair
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0979] 817 nets with new wiring, 311 of them neighbours moved by the router

The second repair inserted 7 hold buffers (5 before) and the threshold swaps 26 cells (35 before).
The constraints that the stage writes give every input a minimum delay of 0, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - credit loop layout
     - this layout
   * - setup on the views after the swaps (ps)
     - +2.55
     - +12.60
   * - hold on the views after the swaps (ps)
     - +5.05
     - +5.21
   * - hold buffers in the tile
     - 1,426
     - 1,505
   * - placed cells in the tile
     - 18,412
     - 18,491
   * - flat func setup and hold at SS (ps)
     - +2.5 and +6.4
     - +2.5 and +6.9
   * - flat func setup and hold at FF (ps)
     - +298.0 and +5.0
     - +297.2 and +5.2
   * - flat shift hold at SS and FF (ps)
     - -0.5 and -1.1
     - +6.9 and +5.2
   * - reserves: bank index, on remap alone, return line (ps)
     - 691.3, 620.2, 725.3
     - 689.7, 620.2, 725.2

Flat timing passes in both modes at both corners::

  PASS hold/shift/slow: worst 6.9 ps, total 0.0 ps
  PASS hold/shift/fast: worst 5.2 ps, total 0.0 ps
  flat_timing PASS

.. image:: sf_slice_input_hold_eco.png
   :width: 360

The picture is the new ECO layout, M2 to M7 with the partitions merged in.

Revision B
----------

Revision B's tile was built again on the new base layout (``make respin-top-eco``), with the same two XOR2 spares (``spare_14_xor2`` at 23.1 um and ``spare_13_xor2`` at 34.4 um from their loads) and 0 markers above M1 on the routed nets.
Its gate count passes with 2 gates for the bank index and 0 for the misroute log.
Timed flat on its own netlists and parasitics, it passes in both modes, where it had missed hold in shift by 0.6 ps at SS and 4.8 ps at FF::

  PASS setup/func/slow: worst 2.5 ps, total 0.0 ps
  PASS hold/func/fast: worst 5.2 ps, total 0.0 ps
  PASS hold/shift/slow: worst 6.9 ps, total 0.0 ps
  PASS hold/shift/fast: worst 5.2 ps, total 0.0 ps
  flat_timing PASS

Before, revision B's func hold at FF was +2.5 ps and its setup +2.1 ps.

Sign-off
--------

Both tiles' sign-off runs with ``--record`` ran side by side on the new layouts, about 87 minutes each, of which DRC took 81 minutes on 260 windows::

  SIGNOFF OPEN sf_slice (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF FAIL sf_slice_respin (not signed off): 28 passed; failed: levels; open: clocks, electrical; not applicable: antenna, rebuilt, record

  fail sf_remap: no run of its own has judged this GDS; see 'signoff help levels'
  fail slew/func/SS: 16 pins over; worst u_out_queue.u_snoop.slot[4].u_gate.u_icg_column4/SE 0.527 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.14461 ns (at most 0.05555), u_out_queue.u_snoop.slot[10].word_q[0]$_DFF_P_/CLK at 0.833, mean 0.6884

Routing, DRC, LVS, slack in both modes at every corner, the bench on RTL and netlist and the mutants pass on both tiles.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, credit loop
     - tile, this layout
     - revision B, credit loop
     - revision B, this layout
   * - setup at SS (ps)
     - +2.6
     - +12.6
     - +2.1
     - +12.6
   * - hold at SS, TT and FF (ps)
     - +6.0, +6.8, +5.0
     - +5.5, +6.3, +5.2
     - +6.4, +8.4, +5.0
     - +6.9, +8.5, +5.2
   * - port skew at SS (ps)
     - 143.8
     - 144.6
     - 143.8
     - 144.6
   * - slew at SS, worst (ps), pins over
     - 500.7, 16
     - 527.0, 16
     - 500.7, 17
     - 527.0, 17
   * - slew at TT and FF, worst (ps), pins over
     - 410, 11
     - 518.4 and 515.7, 12
     - 410, 11
     - 518.5 and 515.7, 12

The slew miss grew: its worst pins are now the scan-enable inputs of the snoop queue's column clock gates (``u_icg_column4/SE`` of slots 3 and 4), 527.0 ps at SS and 518.4 ps at TT, where before the worst was the long channel net into ``wire1766``.
The ECO stage routes the whole tile globally again (``ECO_FULL_GLOBAL_ROUTE``), so the new buffers can move routes anywhere in the tile, and which route changed on the way to those gates was not looked into.
Slew stays on its pending row with the new figures.

Revision B's level check failed because revision B's remap GDS was written again this morning, when its make rules still went by file dates on a fresh checkout (commit 0df86c6 moved them to content stamps): its database is the same as the one that remap's own sign-off judged (equal SHA-256 of ``6_final.odb``), but the GDS carries a new date.
We therefore ran remap's revision B sign-off again with ``--record`` on the current GDS, and then the tile's level check alone::

  signoff run signoff/sf_remap_respin.toml --record -j 12
  signoff run signoff/sf_slice_respin.toml --only levels --out build/signoff/sf_slice_respin.levels

  SIGNOFF PASS sf_remap_respin: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  PASS  levels       2 of 2 items passed, 3 s

Remap's recorded figures are unchanged in runs/signoff.csv.
Revision B's tile thus fails only on port skew and slew, as the base does, but its full run with the level check passing was not made again.

Project checks
--------------

On the new tile layout, ``make four-state-netlist slvt-share scan-shift-sf_slice spare-rule-sf_slice utilisation`` passes: the four-state simulation on every netlist, the SLVT share (tile 5.4% of 18,491), scan shift through all 28 of the tile's chains, the spare rule (2.38% of cell area, farthest cell 13.9 um, every spare flop on a working leaf) and the channel widths.
Revision B's tile gate count and base-layer XOR pass (``make respin-top-checks``).
The constraints written by the stage equal those of the credit loop layout but for the reference register, which the last session of the stage takes afresh from the new layout's clock arrivals.

The stage's new guard was seen to stop on a bad input: the stage run by hand on a copy of the ECO database, with a margin on a clock that no constraint references (``ECO_INPUT_HOLD_MARGINS='nosuch {req_valid} 8'``), ends before its hold repair::

  [ERROR FLW-0919] expected one reference register of nosuch in the constraints, found 0

Both tiles' mutant draws catch 30 of 30 (1 proved equivalent) and 20 of 20 control mutants, so no survivor needed a better test.

Not done
--------

- Changing ``eco_repair.tcl`` changes the bank's ECO stamp too, so the next ``make signoff`` runs the bank's ECO stage again (73 minutes on 8 threads). With ``ECO_INPUT_HOLD_MARGINS`` unset, as in the bank, the stage's commands are those of before, but that run was not made here.
- The hand-off views of the tile (``make handoff``, ``make respin-handoff``) were not written again from the new layouts.
- The partitions' own checks were not run again, since their layouts are unchanged. ``make ir-split`` on the new sign-off runs passes unchanged (tile 0.55%, 0.71% with a bank).
- Slew and port skew stay open (pending rows), and slew is worse than on the credit loop layout.
