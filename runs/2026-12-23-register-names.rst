Register names through synthesis
================================

The ``rtl`` check of the clean run of 5765062 paired 102 of 14,292
registers wrongly by name::

   fail registers: 102 of 14292 registers' next states differ from the RTL:
   u_sad_array.partial_high[1][0], u_sad_array.partial_high[1][1], ...
   4 registers of the RTL have no partner: u_peak_fit.divide_carry[1][11], ...

Cause
-----

The RTL frontend turns every unpacked array into a memory, and the
synthesis script's memory pass (``memory_share`` and ``opt_mem_widen``)
widened each constant-index array into a single word before mapping it to
flip-flops. ``partial_high [21]`` of 9 bits became one 189-bit word named
``partial_high[0]``, so its flip-flops carried names such as
``partial_high[0][31]`` that pair with another element of the RTL. The
same happened to ``sad``, the peak fit's ``divide_carry`` and
``sad_copy``, and the bank array's ``bank_data`` before 040d922.

Fix
---

``flow/synth_memories.tcl`` runs ``memory -nowiden`` in the flow's
canonicalize hook (``SYNTH_CANONICALIZE_TCL``), so each array is mapped one
element a word before the synthesis script sees it. A quick Yosys probe on
the SAD array alone showed 44 per-element words in place of 4 widened ones.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``rtl`` registers item
   * - 5765062, final netlist of the clean run
     - 102 of 14,292 differ, 4 and 74 without a partner
   * - 334a95d, synthesized netlist (``signoff run --only rtl -D database=1_synth``)
     - pass; 21 compare points rest on 20,000 random cycles
       (``u_out_stream.align_data``)

The check on the final netlist of the next clean run is in its own record.
The synthesized cell count fell from 114,243 to 113,387 lines of cells, so
the widening had not saved logic.
