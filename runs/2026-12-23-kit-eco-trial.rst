Kit-update ECO, trial on the clean run of 5765062
=================================================

``make eco`` was run once on a copy of the final database of the clean run
of 5765062 (``ECO_VARIANT=ecotest``, four threads, 17:27 to 18:53), to try
the stage before the block has a signed-off database. The stage then
repaired setup with ``repair_design`` and buffering as well as sizing,
which it no longer does (48bdd10).

The updated kit (``make kit``) bans four cells, found in the Liberty::

   sg13g2_a21oi_1         sg13g2_a21oi_2 weakest AOI: max_capacitance 0.3 pF against 0.6 pF
   sg13g2_dlygate4sd1_1   sg13g2_buf_1   delay gate: buffer, unloaded delay 211 ps against 78 ps
   sg13g2_dlygate4sd2_1   sg13g2_buf_1   delay gate: buffer, unloaded delay 293 ps against 78 ps
   sg13g2_dlygate4sd3_1   sg13g2_buf_1   delay gate: buffer, unloaded delay 569 ps against 78 ps
   rules IHP_rcx_patterns.rules: 780 table rows of levels 1 to 5 raised

Extracting the clean run's final database with both rule sets gave 1,018.53
and 1,100.01 pF of wire capacitance, a ratio of 1.080.

Results
-------

The stage's own report, from its extraction with the updated rules:

.. code-block:: text

   ECO before:
   slow  setup worst  -1.283 ns, 194 failing endpoints
   slow  hold  worst  -0.341 ns, 28 failing endpoints
   typ   hold  worst  -0.319 ns, 80 failing endpoints
   fast  hold  worst  -0.270 ns, 203 failing endpoints
   [INFO RSZ-0032] Inserted 1166 hold buffers.
   start instances 97809 (fill cells left out)
   added 1225 removed 0 resized 3470 = 4.80 % of the start (at most 10 %)
   moved 0, nets routed again 11950
   banned instances left 0, macros moved 0, ports changed 0
   ECO after:
   slow  setup worst  -1.372 ns, 58 failing endpoints
   slow  hold  worst   0.000 ns, 0 failing endpoints
   typ   hold  worst   0.000 ns, 0 failing endpoints
   fast  hold  worst   0.000 ns, 0 failing endpoints

Detailed routing ended with 0 violations after three antenna rounds, and
``eco/banned_cells.py`` on the final database passed (no banned cell among
464,525 instances, fill included). The 3,364 ``a21oi_1`` became
``a21oi_2``, and 106 cells were resized by the repair.

Setup is the open point. The start already missed it by 0.889 ns at
sign-off, and the 8% raise took it to -1.283 ns. The stage's buffers on
new nets carry no extracted parasitics, and setup came out 0.09 ns worse
after the stage. Setup is now repaired by sizing only.

Not checked
-----------

- No sign-off run was made on the trial's database, and the ``[frozen]``
  comparison of ``signoff/huallaga_reg_eco.toml`` has not run.
- Slew misses after the stage (the report lists nine data pins up to 2.86 ns
  against 2.51 at the slow corner, and six SRAM clock pins at the fast
  corner) were left by the stage.
