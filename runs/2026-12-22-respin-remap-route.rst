Revision B remap: ECO route beside held wires, and M1 landing pads
==================================================================

Commands: ``make respin-remap-eco`` (``remap_CORES=2``), ``make respin-remap-gates respin-remap-xor respin-gates-fails respin-xor-fails``, ``make respin-remap-timing``, then ``signoff run signoff/sf_remap_respin.toml -j 2 --record --out build/signoff/sf_remap_respin``.
The base and the patched RTL are those of the respin remap record (``runs/2026-12-21-respin-remap.rst``), and the reconnection of the 2 + 29 spare gates is unchanged.

The first layout of that record, rebuilt here from the same script, gave the same failures::

  fail rules/Corner_Spacing/M3: 12 in .../routing/violations.txt: net1644 and respin_reset_west at 15.939 28.267 um, ...
  fail rule/M3.S.6: 12 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  FAIL 19/0: M1 19/0, 94 differences, first at (22896,17848;312840,154904)

Corner spacing beside held wires
--------------------------------

Every marker pairs a rerouted net with a held one.
At 15.939 28.267 um, for example, ``respin_reset_west`` ends in an M3 min-area patch whose top edge (y = 28.267) is level with the bottom of ``net1644``'s held VIA34 pad, 18 nm to the side, so the two corners are 18 nm apart against 20.

The router reads a special wire as a centre line and, for a box of shape type NONE, extends both ends by half its width.
The held copies were written with type NONE, so the router saw each held wire 9 nm longer than drawn.
Here it saw ``net1644``'s M3 reach down to 28.266 um, overlapping the patch's edge by 1 nm, and judged the pair by parallel-run spacing (18 nm, met) instead of corner spacing.

The held boxes are now written with shape type ``COREWIRE``, which the router reads as drawn.
With this change (and the M1 pads below) the router ended at 0 violations after 229, 12 and 3, but see Patches of held nets for what it still did not see.

M1 slivers
----------

The XOR of the rebuilt first layout split into 45 base shapes that were gone and 49 new ones, all V1 landing pads (VIA12's M1 pad is 18 x 22 nm, 2 nm taller than its cut).

- Gone: the router had removed every V1 via of a changed net with its wire, and where the base had landed a via on a pin end or tab, part of its pad lay outside the pin.
- New: the router centres a via on an M2 track where the pad keeps the pin legal, which includes a via centred on a pin end or on an 18 nm tab, whose pad then reaches up to 11 nm past the pin (at 74.889 4.905 um, on the bottom tab of ``spare_56_inv1``'s A, for one).

``-via_in_pin_bottom_layer M1`` did not help, because it only forbids planar access on M1, and it was taken out again.

The fix has three parts:

- Before a net's wire is destroyed, the M1 pad of each of its V1 vias is recorded with the net's pins. After the route, each pad that the pin and the net's new vias no longer cover is put back as an M1 patch on the net that now owns the pin, so the base's pads stay in the mask.
- The route reads copies of the cell LEFs (``respin_access_lef.py``) in which every M1 rect of a signal pin is cut back by the pad's reach (11 nm at the ends, 9 nm at the sides of rects wider than the pad) and rects lower than the pad are left out. A via centred on what is left has its pad inside the real pin. Since a cut-back layout must never be written as the database, the route writes a DEF, and ``respin_finish.tcl`` reads it again with the kit's LEFs before it restores the pads.
- With vias only on bar interiors, an AOI22's Y output has one short bar, whose M2 tracks held wires can fill. Signal nets with M2 within a track of a changed pin are therefore routed again too (170 nets, their own pins cut back the same way), and so are their base pads kept. Clock nets stay held.

The route then read::

  [INFO FLW-0963] 64 nets changed and routed again, 243 V1 pads on their pins
  [INFO FLW-0969] 170 neighbouring nets routed again, 1246 V1 pads on the pins of all routed nets
  [INFO DRT-0199]   Number of violations = 908.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0967] 342 base V1 pads put back as M1 patches
  [INFO ANT-0002] Found 0 net violations.

The detailed route took 28 minutes on 2 threads, against 8 for the 64 nets alone.

Other ways were tried and stopped:

- M1 obstructions beside the changed pins' ends, as deep as the pad's reach. The router then stalled at 49, and with the base pads cut out of the obstructions at 92, M1 shorts and end-of-line keep-out markers against the obstructions, and with the neighbours routed as well it began at 3,221.
- Swapping the instances to cut-back copies of their masters inside the session. OpenSTA's swap callback needs a Liberty cell for the new master, and the session stopped with signal 11 in ``dbStaCbk::inDbInstSwapMasterBefore``.
- Cutting the 18 nm bars down to a 2 nm strip on their centre line, to stop the vias that are left (below). The router then found no access point on 190 pins (``DRT-0073``) and stopped.

Patches of held nets
--------------------

The sign-off run on this layout found none of the first markers, but 32 new ones on M2 to M4 at 20 sites, each again between a routed net and a held one::

  fail rules/Corner_Spacing/M2: 14 in .../routing/violations.txt: net526 and u_registers/g_core[33].enable at 12.578 29.295 um, ...
  fail rules/Lef58EolKeepOut/M3: 6 ..., fail rules/Lef58EolKeepOut/M4: 6 ...

Most routed nets in them are neighbours, so there were far more new wires beside held ones than before.
At 12.578 29.295 um the held side is a min-area patch of ``net526`` (M2 ``RECT ( -23 -9 0 9 )`` at 12.609 29.277 um), and 19 of the 20 sites have such a patch of the held net within 40 nm.
The wire path iterator with which the held wires were copied skips a wire's RECT entries, so the router never saw these patches.
They were missing from the first layout's held copies too, beside its 64 nets.

The script now reads each held net's patches from the base DEF and holds them as special boxes as well.
This was committed after the sign-off run had started, and its route (``respin2`` variant of the flow, not signed off) is described under Not checked.
The remaining site is an end-of-line keep-out on M4 between the held clock net ``clknet_0_u_registers/g_bucket[69].gated_clk`` and ``u_lookup/net1867`` at 73.337 36.492 um, which is not explained.

Vias that still reach past a pin
--------------------------------

The XOR keeps 11 new M1 slivers, 3 to 9 nm wide and 11 to 22 nm high, beside the sides of pins rather than their ends.
The router centres a via on an M1 track wherever one runs through an 18 nm bar, and where the track is off the bar's centre line the pad reaches past the bar's side (at 47.025 38.565 um on the edge of ``u_lookup/_5543_``'s A bar, 7 nm off centre at 14.481 33.561 um).
The bars keep their full width in the routing LEFs, because on a 2 nm strip the router found no access point for 190 pins.
The routing check's 11 M1 spacing markers lie at 7 of these sites, where such a pad comes within 18 nm of other M1 of its own net (14 nm from a restored base pad at 14.481 33.543 um).

Results
-------

The sign-off run was made on the layout with 170 neighbours and cut-back pins, before the patch fix, with ``--record``::

  OPEN  drc          3 of 4 items passed, 2720 s
        fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (15.98, 16.48) in sf_remap, (15.94, 16.48) in sf_remap
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row sf_remap_respin:record: remove the row
  SIGNOFF FAIL sf_remap_respin (not signed off): 25 passed; failed: record; open: routing, drc

The M4 spacing markers are at the end-of-line site beside the held patch of ``u_select/net1459``.
``record`` fails only because the run wrote its 17 figures and the pending list still expects none. Those figures were not committed, since this layout is not the one to keep.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout, rebuilt
     - This layout
   * - nets routed again
     - 64
     - 64 and 170 neighbours
   * - router violations, first and last iteration
     - 242, 0
     - 908, 0
   * - sign-off routing markers
     - 14 (corner spacing, M2 to M4)
     - 43 (32 corner and end-of-line markers beside held nets, 11 M1 same-net spacing at the pads below)
   * - DRC deck markers (36 of 48 windows)
     - 13 (M2.S.6 1, M3.S.6 12)
     - 2 (M4.S.2)
   * - base-layer XOR, M1
     - 94 (45 base pads gone, 49 new)
     - 11 (0 gone, 11 new)
   * - gates (``make respin-remap-gates``)
     - 2 and 29
     - 2 and 29, 18 existing cells reconnected, no cell moved or resized
   * - frozen, equiv, rtl, LVS
     - pass
     - pass
   * - setup at SS, hold at FF (sign-off)
     - +28.4, +8.6 ps
     - +28.3, +8.3 ps

``make respin-gates-fails`` and ``make respin-xor-fails`` still fail on their bad inputs (``FAIL 19/0: ... 1 differences`` for the moved M1 shape).
``make respin-remap-timing`` on the changed paths gives, for the respin, +585.4 ps setup and +55.5 ps hold at SS into ``lk_bank`` and +115.4 and +37.3 ps into ``SCRATCH``, with +12.8 and +8.9 ps hold at FF.
Its respin half reads the flow's own SPEF of a layout loaded from DEF, whose instance names OpenSTA does not find (``STA-1648`` over 1,000 times, none for the base), so those figures leave many nets without parasitics. Sign-off's slack, on its own extraction, is the one to trust.

Not checked
-----------

- The fix for the held patches is committed but not signed off. Its route ran as the flow variant ``respin2`` (the three ORFS steps of ``make respin-remap-eco`` with ``FLOW_VARIANT=respin2``), so that it could not disturb the files under sign-off. The router went 903, 118, 65, 13, 13 and 0, ``eco_gate_count`` passes with 2 and 29 gates, and the base-layer XOR finds 10 M1 differences, all new pads of the kind above. Whether sign-off's routing check now passes was not run, since it would have started after the time set for long runs.
- The 11 M1 slivers of off-centre vias on 18 nm bars are not fixed, so the base-layer XOR still fails and the M1 mask is not frozen. A fix has to keep the router's vias on those bars to the centre line.
- The M4 end-of-line site beside the held clock net ``clknet_0_u_registers/g_bucket[69].gated_clk`` is not explained.
- The DRC deck ran on 36 of the die's 48 windows.
- The ``sf_remap_respin:record`` pending row has to be removed once a layout of revision B is recorded. That list is not changed here.
- The top's part of change 1 is still not run.
