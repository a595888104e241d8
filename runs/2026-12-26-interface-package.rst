Interface package for the model and benches
===========================================

A copy of the RTL whose package declared ``ST_UNMAPPED`` one bit narrow (``logic [STATUS_W-1:1]``) answered every unmapped request with status 1 (``HIT``) instead of 9, and the slice bench of commit 07712e2 passed it.
The model and both benches imported the RTL's ``sf_pkg``, so their expected status moved with the RTL's.
Directed cases stated their own status, but by the same package name.

We gave the model and both benches their own package, ``model/sf_interface_pkg.sv``, with every size, flit field, code and register address that they use, typed in from *Snoop-filter slice interface*.
No bench file imports ``sf_pkg`` now.
The fault stays in as a planted fault of the slice's sign-off configuration (``tests/cases/unmapped_status_width.patch``), and CI's function checks now include the faults check.
No RTL changed, and no layout was built or judged in this run.

Commands, with 12 threads unless named, the fault applied for the first two::

  signoff run signoff/sf_slice.toml -j 12 --only design,bench       # 07712e2 with the fault
  signoff run signoff/sf_slice.toml -j 12 --only design,bench       # 2d34e25 tree with the fault
  signoff run signoff/sf_slice.toml -j 12 --only design,bench       # 2d34e25 tree
  signoff run signoff/sf_slice.toml -j 8 --only bench,faults
  make respin respin-bench RESPIN_THREADS=4
  .ci/run                                                           # fresh clone of 2d34e25, empty HOME

The sign-off command's own lines::

  07712e2 + fault   PASS  bench        16 of 16 items passed, 18 s
  2d34e25 + fault   fail run/test=misroute: BENCH FAIL: 136 errors in test misroute, after: [19731000] ERROR response mismatch for request 13
  2d34e25 + fault   SIGNOFF FAIL sf_slice (not signed off): 1 passed; failed: bench
  2d34e25           PASS  bench        16 of 16 items passed, 19 s
  2d34e25           PASS  faults       2 of 2 items passed, 22 s

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of 07712e2
     - Bench of 2d34e25
   * - RTL with the narrow ``ST_UNMAPPED``
     - 12 of 12 runs pass
     - 8 of 12 runs fail (workload, misroute, boot, ordering, mesh_reset, ring_reset, both random seeds)
   * - RTL as committed
     - 12 of 12 pass
     - 12 of 12 pass, 19 s together
   * - revision B (``make respin-bench``)
     - pass
     - pass (bench 16 of 16, 24 s); ``eco/model.patch`` re-based by two lines, same patched model

Fourteen more one-line changes to ``sf_pkg`` were then tried once each with the bench of 2d34e25, by a script kept outside the project.
Every one failed between 2 and 12 runs, as listed in *Snoop-filter slice verification* (Results).
Narrowing a status code below 8 in the same way leaves its value unchanged, so no output can show it, and it was not run.

``.ci/run`` from a fresh clone of 2d34e25 with an empty ``HOME`` passed in 8 minutes 44 seconds.
Its function checks read:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, all and control
     - Faults
   * - ``sf_bank``
     - 100%, 100%
     - 28 of 30 (survivors 24 and 27, both listed in the verification note), 20 of 20 with 1 set aside
     - none listed
   * - ``sf_remap``
     - 100%, 100%
     - 30 of 30, 20 of 20
     - none listed
   * - ``sf_slice``
     - 100%, 99.6%
     - 30 of 30, 20 of 20
     - 2 of 2

Not run: ``make signoff``, gate-level simulation and every layout check, since neither the RTL nor the flow changed and this machine's build folder started empty.
The sign-off misses in ``signoff/pending`` were therefore not measured again here and stand with the figures of the input hold record.
