The 32-lane build's parity flag
===============================

Fault
-----

Hendaye-VMEM interface, Read data, sets ``rd_parity_error`` only for returned pixels, and a 32-lane build returns the first 32 pixels of each shape. Up to commit 5aa4497, ``vmem_slice_bank`` formed its returned mask from the 64-lane shape alone: row pairs below 32 (and pair 32 for an odd origin), every column pair and block rows below 8. The slice's CHECK stage masks each pixel's parity error with that mask and ORs the result into ``rd_error``, so in a 32-lane build the errors of lanes 32 to 63 reached the top, where ALIGN drops those lanes' data but not their error. ``rd_parity_error``, ``ERR_COUNT`` and ``PARITY_SEEN`` were set by pixels that are read but not returned. The first synthesis shows it too: the slice came out the same at 32 lanes as at 64 (7,473 cells each, First synthesis and the lane count).

The case: both tiles filled with good parity, pixels 64 to 127 of line 10 of tile 0 written with ``PARITY_INVERT`` set, ``ERR_COUNT`` cleared, then a row at (32, 10), ``req_data`` 0x002820, and a block at (60, 6), ``req_data`` 0x20183C. A 32-lane build returns only good pixels for both and must give ``rd_parity_error`` 0 twice, ``ERR_COUNT`` 0 and ``PARITY_SEEN`` 0; the 64-lane build returns the bad pixels and gives 1, 1, 2 and 1.

Mend
----

Commit 1fc70db forms the mask from the lane count for every shape in a build with fewer than 64 lanes: row pixels below ``LANES``, column lines below ``LANES``, block rows below ``LANES`` / 8, and transposed-block pixel columns below ``LANES`` / 8. The 64-lane mask stays as written, in a generate branch of its own. The border substitution uses the same mask, so lanes 32 to 63 of a 32-lane build now take the border value inside the slice; ALIGN drops them, and no port shows it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make synth-slice`` at 64 lanes, before and after the mend
     - 5aa4497, 1fc70db
     - the synthesized netlists are equal once their ``src`` attributes, which hold source paths and line numbers, are left out; a first form of the mend, with a lane mask ANDed into one shared mask, gave 7,478 cells against 7,473 and was not kept
   * - ``make counts``
     - ef2453c
     - vmem_slice 7,473 cells at 64 lanes and 7,409 at 32; vmem_top 49,750 at 64 and 42,015 at 32
   * - ``make bench-lanes32``: the twelve runs of design.json in Verilator with the package at 32 lanes
     - 1fc70db
     - 12 of 12 pass; the parity run checks the case above with ``ERR_COUNT`` 0 and ``PARITY_SEEN`` 0
   * - ``make bench-lanes32-bad``: the same build with the 64-lane mask at 32 lanes (the RTL before the mend)
     - 1fc70db
     - the parity run fails as it should, on the row at (32, 10), the block at (60, 6) and a block at (4, 17) earlier in the run, with ``ERR_COUNT`` 2 and ``PARITY_SEEN`` 1
   * - ``signoff run --only bench`` at 64 lanes
     - ef2453c, in CI
     - 16 of 16 items pass; the parity run's case expects ``ERR_COUNT`` 2 and ``PARITY_SEEN`` 1 at 64 lanes
   * - slice sign-off in the clean build (Sign-off from a clean build, The run of commit ff20a2a)
     - a4516f7
     - SIGNOFF PASS, 28 checks; rtl proves the final slice netlist equal to the new RTL (481 of 481 outputs, 1,350 of 1,350 register next states), and the slice's figures equal those of the clean build of commit a4a8a40 (11,490 placed cells, setup +1.8 ps at SS, hold +1.5 ps at FF)

The 32-lane build is not laid out; the hardened slice and the top's layout are those of the 64-lane build.
