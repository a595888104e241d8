sf_bank through detailed placement
==================================

Commit of the flow: the one that adds this record. Command: ``make bank-place bank-report bank-image`` (ORFS at 4 threads).
Timing is at the slow corner with 5% derates, 33 ps setup uncertainty, placement parasitics and ideal clocks.

The first placements failed by 1.75 ns.
The worst path started at ``scan_en``, which fans out to the 3,568 scan flops' enable pins, and repair built a chain of some 60 buffers for it against a 450 ps input delay::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: presence_update_word[72]$_DFF_P_
  wns max -1750.34

``scan_en`` is constant in the functional mode, and sign-off holds it by case analysis in both modes, so the flow's own SDC now carries a setup false path from it, with that reason written above it.
Sign-off never reads that file.
The next worst paths were the way mux and correction into the result register, which closed once repair ran after global placement.

With the fix the bank places with positive slack::

  worst slack max 55.0
  tns max 0.0
  rs_presence[52] (output)              250.00  195.03   54.97 (MET)
  rs_tag[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1049.63  985.71   63.92 (MET)
  placed instances by type: CORE 21192 CORE_TIELOW 69 BLOCK 6 CORE_WELLTAP 2693
  SLVT cells: 3147, 14.8% of the standard cells
  [INFO FLW-0831] 66 spare clusters at a 15.0 um pitch, 2.10% of 3117 um2 of logic
  [INFO FLW-0841] scan chain 0 has 908 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - With the scan_en exception
   * - worst setup slack (ps)
     - -1750
     - +55.0
   * - TNS (ps)
     - -2,338,656
     - 0
   * - hold at FF, ideal clocks (ps)
     -
     - -0.25
   * - outline (um)
     - 78.84 x 280.53
     - 78.00 x 284.00
   * - utilisation, SRAMs counted
     - 53%
     - 53.8%

.. image:: sf_bank_placed.png

Not checked here: clock tree, routing, extracted timing and hold after the tree.
The flow's own drop estimate was 1.42% of the supply with 1.6 um M5 straps and 1.14% with 2.7 um straps, over the partition's 1% share. It rests on the fakeram's typical-only model at 3 mW and default activity, so it is an estimate. Sign-off's drop check has not run.
