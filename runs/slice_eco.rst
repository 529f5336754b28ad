Slice timing ECO
================

The stage now
-------------

``flow/vmem_slice/eco.tcl`` (``make eco-slice``) runs on the routed slice and swaps cells to another threshold voltage on the same footprint. The kit's L, R and SL variants of a cell differ only in their implant, and the script refuses a swap whose size, pins or metal obstructions differ, so no wire changes and nothing is routed again. It reads the route's extraction, which ``flow/vmem_slice/extract.tcl`` writes in a session of its own, because extraction drops the router's patches from the database in memory (a version that extracted and then saved left sign-off 10,503 routing faults). It makes two kinds of swap:

- every clock buffer that drives a clock net with a pin over 58 ps at SS (``ECO_CLOCK_SLEW``) goes to SLVT, for the 60 ps clock net limit (Clock net slew on every clock pin);
- ``_11560_``, the AO21 that drives bank 3's chip enable, goes from SLVT to RVT, for hold at FF from ``rst_n``.

On the route of commit 3fba752, timed with the route's extraction and the sign-off derates in OpenROAD, with the clock swaps alone and with both kinds:

.. list-table::
   :header-rows: 1

   * - Item
     - Clock swaps
     - Both
   * - clock leaf drivers swapped to SLVT (12 ``in_fill`` register clock pins over 58 ps at SS before, up to 60.1 ps)
     - 2
     - 2
   * - worst setup, SS, func
     - +5.6 ps
     - +5.6 ps
   * - worst hold, FF, func
     - +0.9 ps (``rst_n`` to bank 3 ``ce_in``)
     - +5.1 ps (``in_fill[60]`` scan input)
   * - worst hold, FF, shift
     - +22.1 ps
     - +22.1 ps

The sections below record the first form of the stage, on the fourth routing of the slice, before the cell names of its swaps moved with later routes.

The first ECO
-------------

The fourth routing of the slice missed sign-off by one endpoint in each direction: setup at SS from the ``cfg_parity_invert`` port to ``in_parity_invert``, behind four hold buffers on the port, and hold at FF from ``rst_n`` to the chip enable of bank 0's SRAM, against its 50 ps hold. Both are fixed by a scripted stage on the routed database (``flow/vmem_slice/eco.tcl``, ``make eco-slice``), which finish then takes up.

The stage swaps three cells to another threshold voltage on the same footprint. The kit's L, R and SL variants of a cell differ only in their implant, and the script refuses a swap whose size, pins or metal obstructions differ, so no wire changes and nothing is routed again. The extracted parasitics of the ECO database equal those of the routed one apart from cell names.

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Purpose
   * - ``hold5383``, first hold buffer after ``cfg_parity_invert``
     - BUFx2 RVT to LVT
     - about 15 ps of setup at SS, keeping 37 ps of hold at FF
   * - ``_11515_``, OAI22 driving bank 0's chip enable
     - SLVT to RVT
     - hold at FF
   * - ``_11513_``, inverter on the same ``rst_n`` path
     - SLVT to RVT
     - hold at FF

A first version inserted a hold buffer instead and routed the touched nets incrementally. Its detailed routing walked the whole block again (7 minutes for the first iteration, about as long as the full route) and then stopped with ``[ERROR DRT-1231] Pin g_word\[1\].word\[21\]$_DFF_P_/SE does not have access point`` on a net that nothing had touched, so the swap-only form was kept. Swapping the inverter ``_11514_`` as well would give 3.9 ps of hold but breaks setup to bank 7's clock gate by 6.5 ps.

Slack from OpenROAD on the ECO database with the sign-off derates, which sign-off then gave exactly:

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ps)
     - After (ps)
   * - ``cfg_parity_invert`` to ``in_parity_invert``, setup, SS
     - -4.8
     - +10.2
   * - ``rst_n`` to bank 0 ``ce_in``, hold, FF (both modes)
     - -5.1
     - +2.1
   * - ``rst_n`` to bank 0 ``ce_in``, setup, SS
     - +36.6
     - +11.7
   * - worst setup, SS
     - -4.8
     - +2.7
   * - worst hold, FF
     - -5.1
     - +2.1

Timing views
~~~~~~~~~~~~

While the ECO was judged, the slice's timing views turned out to rest on wrong parasitics. Timing read straight after ``extract_parasitics`` in the same session left every wire capacitance out: the net ``cfg_parity_invert`` showed 0 fF of wire, and 2.04 fF once the SPEF was written and read back, and worst setup at SS read +68.8 ps against +10.9 ps. ``views.tcl`` and both finish stages now write the SPEF and read it back before timing, and the views were written again from the ECO database. Sign-off extracts on its own and was not affected, but the top's placement up to this point had used views that made the slice look faster than it is.

Sign-off
~~~~~~~~

The whole sign-off run on the ECO database (``signoff run signoff/vmem_slice.toml --record``, at commit cd15c54 for the testbench) gives::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS vmem_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup at SS is +2.7 ps and hold at FF +2.1 ps, power on the workload at TT 33.0 mW, the static drop 0.86% against the slice's 1%, and DRC and LVS clean. Coverage is 100% of lines and branches, and the mutation check catches 30 of 30 mutants and 17 of 20 in control logic. An earlier full run on the same database, while the testbench was being changed for the reset change, failed gate-level simulation in 14 of 24 runs because the testbench released ``rst_n`` before the clk side of the register bridge was in reset; the testbench was corrected and the check then passed.

Not checked here: the clock trunk share on M5 and M6, which stays at 87.2% (the ECO changes no wire), and antennas, for which the kit has no rules.
