Setup: the SAD array's select broadcast and the wire model
==========================================================

The clean run of 5765062 missed setup at the slow corner in func by
0.889 ns on 98 endpoints. The worst path ran from a read-offset copy into
the SAD array's slices:

.. code-block:: text

   u_sad_array.g_select_row[1].g_select_copy[0].offset[3]$_DFFE_PN0P_/Q  0.5448  3.5520
   fanout48998/X (sg13g2_buf_1)   0.5472    fanout48996/X (sg13g2_buf_1)  0.4899
   _147871_/Y (sg13g2_inv_1)      0.6089    fanout47216/X (sg13g2_buf_1)  0.5032
   ...
   u_sad_array.slice[0][88]$_DFF_P_/D                                    10.6501
   -0.8894   slack (VIOLATED)

Cause
-----

Two causes added up. About 3.5 ns of the path went into fanning the select
bits out to the byte shifter. Copy 0 of the two offset copies served nearly
every used byte at W = 7, and synthesis had merged the loaded bits
``a[1:0]`` of all six copies into one flip-flop with 240 to 263 selects.
The flow also timed this path 1.1 ns too fast: its platform wire model
read Metal5 at half the extracted capacitance and left out the slow
corner's 1.12 scale (``runs/2026-12-23-parasitic-correlation.rst``), so
global-route repair saw -0.05 ns and stopped.

Fix
---

- 35879a6 (RTL change after freeze): each shifter stage of each window
  row takes its select from one flip-flop per two bytes, 120 copies at
  W = 7, loaded from one counter and kept apart by ``keep``. No copy drives
  more than 16 selects. Latency stays 44 cycles.
- ac69225: the flow's wire model is fitted to the sign-off extraction, and
  the cap and slew margins fall from 40 to 20.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run of 5765062
     - Clean run of 2e29186
   * - Flow, after global-route repair (slow, flow mode)
     - -0.05 ns
     - -0.337 ns, 1 endpoint (``u_ref_fill.ref_ready``)
   * - Sign-off setup WNS, func, slow
     - -0.889 ns, 98 of 28,847 endpoints
     - -0.228 ns, 2 of 29,417 endpoints
   * - Worst endpoint
     - ``u_sad_array.slice[0][88]``
     - ``u_window_store.dw_pix[96]``

No SAD array path is among the five worst of the new run. Its worst path
is a read of the window store's line buffer through weak drivers on long
nets:

.. code-block:: text

   u_window_store.read_line[219]$_DFF_P_/Q                                 3.2518
   _159086_/Y (sg13g2_nor4_2)     126.3 fF  1.6739  1.4321                 6.6071
   _160872_/Y (sg13g2_a22oi_1)    109.6 fF  1.2834  1.6922                 8.2994
   _160876_/Y (sg13g2_a22oi_1)     99.3 fF  0.9569  0.9068                 9.6114
   u_window_store.dw_pix[96]$_DFF_P_/D                                     9.6322
   -0.2277   slack (VIOLATED)

Sizing these drivers on the routed database is the job of the routed ECO
stage (``runs/2026-12-23-routed-hold-eco.rst``), which had not been in
the flow for this run.
