Choice of the search width
==========================

The search width ``W`` was to be set after the first synthesis so that the
block comes nearest to 31,000 placed cells. We synthesized the full RTL at
commit 4e6cef9 with a plain Yosys script (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` on the typical-corner library, no scan, no tie
cells, no ABC buffers) at W = 9, then again at W = 7 after the change.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - 9
     - 54,642
     - 13,994
     - 1,146,790
   * - 7
     - 51,309
     - about 13,600
     - 1,093,739

Per unit at W = 9 (each unit synthesized alone):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``hreg_sad_array``
     - 16,079
     - 2,434
   * - ``hreg_window_store``
     - 16,034
     - 7,040
   * - ``hreg_tracker``
     - 6,089
     - 922
   * - ``hreg_peak_fit``
     - 5,010
     - 931
   * - ``hreg_dewarp``
     - 4,948
     - 488
   * - ``hreg_bank_array``
     - 1,947
     - 870
   * - ``hreg_field_store``
     - 1,384
     - 277
   * - ``hreg_regs``
     - 1,378
     - 427
   * - ``hreg_window_fetch``
     - 1,011
     - 164
   * - the rest
     - about 1,300
     - 418

The count grows with W (about 480 cells per candidate in the SAD array and
110 in the peak fit), so W = 7, the smallest width the requirements accept,
is the nearest to 31,000, and we set it. The trackable change of horizontal
drift becomes one pixel per row.

The block is still well above the plan. The plan's budget had the window
store at 11,000 cells with its read ports and the SAD array at 7,000. The
store's six slots alone are 6,912 flip-flops, and exact SADs over
21 candidates at four pixels a cycle need about 8,000 cells of arithmetic.
The first placement (``runs/2026-12-22-first-placement.rst``) counted 62,400
cells after the ABC buffers were removed, 86,524 placed cells with the tie
cells and repair buffers. This stays open in ``signoff/pending``.
