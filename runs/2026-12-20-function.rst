Function checks on the RTL
==========================

Commands: ``signoff run signoff/LEVEL.toml -j 4 --only bench,mutants,coverage`` for each level, on the commits named below.
The partitions are tested where they stand in the top's bench.

The first bench run on the complete RTL failed every run with "the initialisation walk did not end".
The ring node had just been changed to decode packets straight from its input port, to pass a packet in one ring cycle as the interface then said.
Verilator 5.046 did not re-evaluate that decode when the bench's class drove the port through a virtual interface (``known=0`` with ``cmd=01`` in a trace), so every access was rejected.
We kept the node's input register and changed the interface to two ring cycles a node.
With that, all twelve runs passed (bench 16 of 16, 43 s).

The first mutant draw left survivors that the bench could not reach::

  sf_bank   mutants 76.667 % (at least 85), 23 of 30 caught
  sf_remap  mutants 73.333 % (at least 85), 22 of 30 caught
  sf_slice  mutants pass, 28 of 30

The remap survivors were all in the select network, whose 56-to-1 muxes had each seen one or two live-index values, and the bank's were in the SEC-DED correction, which the error-injection register reaches only at bits 0 and 1.
The fixes were better tests, never design changes: a bench-controlled upset hook in the SRAM's simulation model, errors at every bit of a presence codeword, parity errors in every way, and a 64-step rotation of the core map.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all, before and after
     - Control, before and after
     - Commit of the final run
   * - sf_bank
     - 23 to 28 of 30
     - 18 to 18 of 20
     - 29f46c1
   * - sf_remap
     - 22 to 30 of 30
     - 20 to 20 of 20
     - 29f46c1
   * - sf_slice
     - 28 to 29 of 30
     - 19 to 19 of 20
     - 89071e0

Coverage on 89071e0 is 755 of 755 lines and 275 of 276 branches; the branch not reached is the scan-mode bypass of the reset synchroniser.
The bench's runs took 18.1 s together, against the 40 s limit.
The survivors left, and why no port can show them, are in *Snoop-filter slice verification*.
Gate-level simulation has not run, since no final netlist exists.
