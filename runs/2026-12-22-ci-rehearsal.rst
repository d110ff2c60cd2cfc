CI rehearsal
============

We ran ``make ci`` once in the checkout, as CI will: the model tests and the
bench sign-off, then the flow through detailed placement, the flow checks in
the modes ``flow``, ``func`` and ``shift``, the floorplan check and its test,
and the early sign-off run. It took 30 minutes on eight threads. Of that,
synthesis took 1:18, the floorplan stage 1:28, global placement 5:48,
``repair_design`` 3:11 and detailed placement 2:29. Other work landed in
``rtl/`` while it ran, so synthesis ran three times.

Scan port buffers
-----------------

The placement passed every check, but a look at the ports showed::

   scan_in[0] net scan_in[0]: sg13g2_sdfrbpq_1/SCD (1)
   scan_out[0] net u_regs.values\[7\]: sg13g2_sdfrbpq_1/Q sg13g2_a22oi_1/A2 sg13g2_nand2_1/B (3)

``buffer_ports`` had passed over ``scan_in``, which had no loads before the
chains were stitched, and over ``scan_out``, which a tie cell drove. The
stitch now puts an ``sg13g2_buf_2`` at each of these ports, and ``scan_out``
no longer loads the last flip-flop's functional net. The next placement
showed ``sg13g2_buf_2/A`` on every ``scan_in`` and ``sg13g2_buf_2/X`` on every
``scan_out``, and ``crossings`` and ``structure`` passed on it.

Figures
-------

Functional mode, slow corner, placement parasitics, RTL of the time (13,723
flip-flops, 62 clock gates).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Band density
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - global placement
     - 81,608
     - 56.33%
     - 50.69%
     - -239.060
     - -150,455
   * - detailed placement
     - 90,307
     - 58.07%
     - 52.93%
     - -10.021
     - -3,003

::

   u_window_store -> u_window_store   -10.021   192   depth 20
   u_sad_array -> u_sad_array          -5.433   694   depth 21
   u_cam_in -> u_bank_array            -2.811    11   depth 15
   port -> u_cam_in                    -2.407    50   depth 13

What failed
-----------

The early sign-off run stopped at once::

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

The two lists must become one before ``make ci`` can pass. In a copy without
``tb/pending``, the early run passed ``sdc``, ``constrained`` and
``exceptions`` on this placement.
