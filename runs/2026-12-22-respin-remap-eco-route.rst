Revision B remap: held patches of nets with escaped names
=========================================================

Revision B's remap is routed by ``respin_remap.tcl`` with every net that is not routed again held as special wiring, including its router patches, which are read from the base's final DEF.
On the rebuilt base the respin still failed sign-off's routing check on four M4 end-of-line markers beside a held clock net.
The patch reader lost the patches of every net whose name carries DEF escapes, and this run fixes it.

Commands, with ORFS at 4 threads:

- ``make respin respin-remap-synth respin-remap-eco respin-remap-checks remap_CORES=4 RESPIN_THREADS=4``, on the base as it stood, and ``signoff run signoff/sf_remap_respin.toml -j 4 --out build/signoff/sf_remap_respin.try --only routing``.
- After the fix, the three ORFS steps of ``make respin-remap-eco`` as the flow variant ``respin_eol``, then the same ``make`` line again for the ``respin`` variant, and ``signoff run signoff/sf_remap_respin.toml -j 4 --out build/signoff/sf_remap_respin.try``.
- ``make respin-remap-timing remap_CORES=4 RESPIN_THREADS=4``.

.. image:: sf_remap_respin_eol.png
   :width: 480

The picture shows M4 (green), V3 (black), V4 (purple) and, faintly, M3 and M5 between 72.85 and 73.75 um in x and 36.25 and 36.80 um in y.
Above is the respin before the fix, with the marker boxed in red, and below the respin after it.

The markers
-----------

The rebuilt respin gave the same layout and the same markers as before the base was rebuilt::

  [INFO FLW-0964] 19792 routed nets held, with 30111 router patches
  [INFO DRT-0199]   Number of violations = 0.
  fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: clknet_0_u_registers/g_bucket[69].gated_clk and u_lookup/net1867 at 73.337 36.480 um, ...
  fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: clknet_0_u_registers/g_bucket[69].gated_clk and u_lookup/net1867 at 73.337 36.492 um

``u_lookup/net1867`` was moved by the route onto the M4 track at y = 36.492 um, from 73.177 to 73.325 um, where it ends in the M4 pad of a VIA34.
The nearest shape of the clock net on that track is not its VIA45 pad (from 73.381 um) but the router patch ``M4 TAPER ( 73404 36492 ) RECT ( -55 -12 0 12 )``, which begins at 73.349 um.
The two line ends are 24 nm apart, against 40 nm end to end (``LEF58_SPACING``) and a 48 nm end-of-line keep-out.

Cause
-----

We made that clock net alone special in a session on the respin's final database, with the script's copy of its wire, and ran ``drt::check_drc`` over a 1.1 x 1.0 um box round the site.
With the copy alone the router's check found 0 markers, and with the patch added as a special box it found the same 4 as sign-off.
So the router sees this end-of-line pair once it is given the patch, and the patch was missing from the held copy.

The base DEF has 36,473 patches, of which 30,111 were held.
The DEF reader stripped the backslashes from the net names, but the database keeps them, and ``getName`` returns ``clknet_0_u_registers\/g_bucket\[69\].gated_clk``.
No net with an escaped name (a bus bit or a name below a generate block) therefore found its patches.
That was 5,495 patches on 2,060 nets, 2,291 of them on 574 clock nets.
The earlier TAPER fix had added the clock patches of the nets with plain names only.

Fix
---

``respin_remap.tcl`` keeps each net name as the DEF writes it, and stops with ``FLW-0987`` if a name with patches is not a net of the block, so that a mismatch cannot drop patches unnoticed again.
Nothing else in the route changed::

  [INFO FLW-0964] 19792 routed nets held, with 35574 router patches
  [INFO DRT-0199]   Number of violations = 913.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0967] 345 base V1 pads put back as M1 patches

``net1867`` now keeps to the track at y = 36.684 um, as in the base, and the clock net's M4 there stands alone.
The ``respin_eol`` and ``respin`` builds wrote identical DEF files.

Since the cause was found in the held copy, the other ways were not tried: routing without holding clock nets, giving held nets ordinary wires, and a last whole-layout pass with the kit's LEFs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After the fix
   * - router patches held
     - 30,111
     - 35,574
   * - router violations by pass
     - 904, 104, 49, 12, 12, 0
     - 913, 97, 59, 12, 12, 0
   * - detailed route (4 threads)
     - 4 min 27 s
     - 4 min 42 s
   * - sign-off routing markers
     - 4 (M4 end of line at 73.337 36.49 um)
     - 0
   * - ``make respin-remap-gates``
     - pass, 2 and 29 gates
     - pass, 2 and 29 gates
   * - ``make respin-remap-xor``
     - pass
     - pass

The full sign-off run after the fix read::

  FAIL  routing      5 of 6 items passed, 162 s
        fail pending/*: nothing fails under the pending row sf_remap_respin:routing: remove the row
  PASS  drc          3 of 3 items passed, 396 s
  SIGNOFF FAIL sf_remap_respin (not signed off): 28 passed; failed: routing; not applicable: macros, antenna, rebuilt, levels, faults

Inside, opens, rules, shorts and top layer of the routing check pass, and ``violations.txt`` is empty.
The check fails only because the ``sf_remap_respin:routing`` row of ``signoff/pending`` no longer has anything to cover.
Setup at SS is +28.6 ps and hold at FF +8.4 ps.

``make respin-remap-timing`` gives +586.2 ps setup and +54.5 ps hold at SS into ``lk_bank`` and +115.7 and +36.2 ps into ``SCRATCH``, with +13.6 and +10.9 ps hold at FF.
Its respin half still reports ``STA-1648`` about a thousand times, so those figures leave many nets without parasitics (the cause, names with an unescaped hierarchy divider, is fixed in the tile ECO record, where the corrected figures stand).

Not checked
-----------

- The ``sf_remap_respin:routing`` row was not removed from ``signoff/pending``, so sign-off still ends in FAIL. Once it is removed, the run has to be made again.
- The run was made without ``--record``, and ``runs/signoff.csv`` was not changed.
- ``make respin-gates-fails`` and ``make respin-xor-fails`` were not run.
- The DRC deck ran on 36 of the die's 48 windows.
- Sign-off holds nets with a non-default rule to the LEF's spacing, so the clock nets' double spacing against the rerouted nets is not checked.
