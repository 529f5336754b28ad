Top threshold swaps
===================

The sign-off run of commit 5ee13b2 on the routed top (detailed route of commit 2cd3de3 with the grid stage's wider upper mesh) failed setup at SS by 56.7 ps on read data out of the slices, hold at FF by 4.0 ps on scan shift paths among the fill pin registers, and the slew limit on 944 pins at SS. The hold ECO that was meant to repair these on the routed database added 4,287 buffers, and its incremental route detoured their nets (Top routing, section Hold ECO). A repair that keeps every wire avoids that problem. ASAP7's three threshold voltages have the same pins and obstructions in every cell and differ only in their implant layers, so swapping one for another changes no wire. The swap stage (``flow/vmem_top/tune.tcl``) works on the grid stage's database and on the extraction of that database, which is written by a separate session (``flow/vmem_top/extract.tcl`` with ``EXTRACT_FROM=grid``) because extraction drops the router's patches from the database in memory.

The stage makes three passes, each in its own session with one corner loaded:

.. list-table::
   :header-rows: 1

   * - Step
     - Corner and mode
     - Swap
   * - setup
     - SS, func
     - first the driver of each clock net with a clock pin over 58 ps (``TUNE_CLOCK_SLEW``), when it is an LVT or RVT buffer (since commit 979cebd); then every LVT or RVT cell on the worst path to each endpoint under +5 ps goes to SLVT, in passes until none is left; then the driver of each net over the slew limit
   * - hold_func
     - FF, func
     - for each endpoint under +3 ps, one cell of its worst path at a time goes one threshold slower, choosing the cell with the most setup slack at SS, until the endpoint meets +3 ps
   * - hold_shift
     - FF, shift
     - as hold_func

A hold swap is refused on any cell whose setup slack at SS, as written by the setup step, is under 40 ps. Each swap's hold gain at FF is charged two and a half times over against the setup slack of every cell on that path, since the same cells stretch about twice as much at SS.

Results
-------

Figures from sign-off on the final top (finish stage of each version):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Slew over 120 ps (SS, TT, FF)
   * - sign-off of 5ee13b2, before the stage
     - -56.7 ps, 158 endpoints, 2.44 ns total
     - -4.0 ps, 53 endpoints
     - 944, 65, 63
   * - sign-off of ad6a7aa, first version
     - -4.0 ps, 11 endpoints, 22.7 ps total
     - +3.0 ps
     - 235, 54, 57
   * - sign-off slack and electrical of 63893fc
     - +5.6 ps
     - +2.3 ps in func and shift
     - 235, 54, 57

The setup step of 63893fc sent 2,016 cells to SLVT: 1,556 and then 103 on the setup paths, with WNS going from -56.7 to -17.3 and then to +5.5 ps, and 357 drivers of nets over the slew limit. The hold_func step made 250 swaps on 248 endpoints. Of these, 248 went to the launching scan flops (``SDFHx1`` from LVT to RVT), whose slower clock-to-output delay covers the shift paths from ``QN`` to the next ``SI``. The hold_shift step found no endpoint under +3 ps.

::

    setup pass 1: 1556 cells to a faster threshold
    worst slack max -17.3
    setup pass 2: 103 cells to a faster threshold
    worst slack max 5.5
    slew pass 1: 357 drivers to SLVT
    hold: 248 endpoints below 3.0 ps
    hold: 0 endpoints still below 3.0 ps

The full sign-off run of the first version (commit ad6a7aa) passed 27 checks: lock, size, placement, design, structure, crossings, grid, equiv, bench, rtl, parasitics, corners, coverage, macros, lvs, power (296.96 mW), gatesim, ir, routing, drc, clocks, exceptions, levels, goals, constrained, sdc and mutants. Slack failed on one path. Its setup miss at SS came from the step itself. The stage had read its constraints before its parasitics, so ``at_mean_arrival`` chose its port reference register from a clock tree timed without wires, and the stage read the fill inputs about 10 ps better than sign-off did. Sign-off then timed ``fill_data[949]`` against ``u_fill.g_entry[0].data[205]/CLK`` at 386.7 ps::

    fill_data[949] (in)                        0.8633
    hold48302/Y (HB4xp67_ASAP7_75t_R)          1.0062
    input45213/Y (BUFx2_ASAP7_75t_L)           1.0442
    hold48303/Y (HB4xp67_ASAP7_75t_R)          1.1739
    slack (VIOLATED)                          -0.0040

On that path, the first version had also swapped every eligible cell of each hold path at once. The second version reads the parasitics ahead of the constraints, as sign-off does, and makes its hold swaps one at a time with the setup charge described above.

Full sign-off of the swapped top
--------------------------------

A full sign-off run was made on the same final top, from the swap stage of commit 6f1c30e (which reads the parasitics again after the constraints and makes the same swaps as 63893fc), with the pending list and recorded figures of commit 2a13b32 and the slice views of the slice scripts of commit 35ca6c6. It passes 29 checks and leaves electrical open, which is on the pending list, so its verdict is SIGNOFF OPEN::

    PASS  slack        42 of 42 items passed, 1054 s
    OPEN  electrical   7 of 13 items passed, 1053 s
            fail slew/func/SS: 235 pins over; worst place43533/A 0.1782 ns (at most 0.12), output46362/A 0.166 ns (at most 0.12)
    PASS  drc          3 of 3 items passed, 6215 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN vmem_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The passing checks are lock, size, placement, design, structure, grid, lvs, crossings, equiv, macros, rtl, parasitics, slack, corners, coverage, power (296.96 mW), bench, ir, exceptions, clocks, constrained, sdc, routing, gatesim, mutants, drc (the deck on 211 of 1,054 windows), levels, goals and record.

Open and not run
----------------

Slew stays open at 235 pins at SS. On the nets that remain, the driver is already SLVT, or is a slice output or a port. They are long nets on M2 to M4: ``place43536/Y`` to ``place43533/A`` spans 141 um, and ``wire28945`` (``BUFx16f``) drives 120 um to ``output46362/A`` at 166 ps. Extraction reads their resistance higher than the global-route estimate did (Parasitic correlation), so they need repeaters, and therefore a new route. The slice views that these runs read are those of the slice scripts of commit 35ca6c6, whose input checks carry no derate (Slice timing model), so hold into the slices is judged here against views that read it up to 43.6 ps better than flat timing.
