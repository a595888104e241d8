sf_remap through detailed placement
===================================

Commit of the flow: the one that adds this record. Command: ``make remap-place remap-report remap-image`` (ORFS at 4 threads).
Timing is at the slow corner with 5% derates, 33 ps setup uncertainty, placement parasitics and ideal clocks.

Remap synthesised to 17,992 cells (1,844 flops, 192 clock gates, 2,091.5 um2), against the plan's 20,000.
At 50% utilisation that gives a 69 x 69 um outline, not the plan's 58 x 58 um, so the tile's west leg widens by 11 um.

Two causes set the first placement back.
The placer buffered the select network's wide nets (each hash and live-index bit fans out to several hundred mux inputs) as long chains, costing up to 400 ps, so a timing repair with a 60 ps margin now runs right after global placement.
The one-cycle stage was settled in the RTL before this run, on a trial placement of remap alone (60 x 60 um, RVT cells only, no input delay on ``hand_*``).
With the owner compared after the bucket-table read it had -152 ps after buffering and +107 ps after timing repair; comparing each bucket's owner with ``SLICE`` from the static table flops, ahead of the read, gave +13 ps and +201 ps.
In this run, with the real input budget, it has +65 ps.

Figures of the final run::

  worst slack max 55.6
  tns max 0.0
  mr_core[0] (output)                   200.00  144.37   55.63 (MET)
  lk_live[4] (output)                   200.00  143.01   56.99 (MET)

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - one-cycle stage, ``hand_core[0]`` to ``mr_status[3]``
     - +65.0
   * - return in, ``ret_valid`` to the expander register
     - +207.4
   * - expander to the snoop-target register
     - +339.2
   * - worst, lookup register to ``mr_core[0]`` against its 200 ps budget
     - +55.6

Global placement left 3 overflowing tiles (0.02%).
The bucket table was placed in the north half and the select network in the south-east, not at the east edge and in the centre as the plan drew them.
A fence that held the table at the east edge raised overflow to 35 tiles and cut the worst slack to +34 ps for 3 ps more on the one-cycle stage, so the flow places without guidance.

.. image:: sf_remap_placed.png

Not checked here: clock tree, routing and extracted timing.
Hold at the fast corner before the tree was -0.6 ps on ``ret_*`` into the expander register.
