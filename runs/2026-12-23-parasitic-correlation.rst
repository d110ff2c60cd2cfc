Flow parasitics against sign-off extraction
===========================================

The clean routed run met setup in the flow after global-route repair
(-0.05 ns) but missed it at sign-off by 0.889 ns at the slow corner. We
measured the wire model that sign-off extracts on that run and wrote it
into ``flow/layer_rc.tcl`` for the flow to use in place of the platform's
``setRC.tcl``. Nothing was rebuilt. Every figure below comes from the
clean run's own databases and SPEF.

Cause
-----

We took the routed length per layer and the via count per cut of every net
from the final DEF and fitted them against the net totals of the sign-off
SPEF. Resistance fits almost exactly (0.9% spread) and capacitance to about
17% per net, which is the spread of coupling from one neighbourhood to
another.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Extracted R (ohm/um)
     - Platform C (fF/um)
     - Extracted C, slow (fF/um)
     - Signal nets
   * - Metal2
     - 2.54
     - 0.437
     - 0.169
     - 0.176
     - 11,683
   * - Metal3
     - 1.54
     - 0.441
     - 0.183
     - 0.182
     - 11,991
   * - Metal4
     - 0.63
     - 0.434
     - 0.166
     - 0.173
     - 7,589
   * - Metal5
     - 0.68
     - 0.439
     - 0.086
     - 0.181
     - 4,806

Three things were off. Metal5 capacitance was half the extracted value, and
Metal5 carries 30% of the signal wire, so the long nets were the lightest in
the flow. Sign-off also reads the extracted capacitance scaled by 1.12 at
the slow corner (``*C_UNIT 1.12 PF``) and by 0.88 at the fast one, which
the platform values do not include. Finally a via is 20 ohm at sign-off
against 2 ohm in the platform file. The platform's high wire resistance
made up for the vias on total resistance, but it put the resistance on
the wrong side of the loads.

On the same routed netlist, the flow's global-route estimate came to 0.805
of the extracted capacitance summed over signal nets of 100 um or more
(median net 0.94, 5% of nets under 0.47).

Fix
---

The new file is fitted on what the flow actually estimates, which is the
global-route length and not the routed one. Global routing reads 1.32 times
the routed Metal2 length and 1.93 times the Via1 cuts. Its total length per
net is 1.05 times the routed one at the median (1.00 to 1.22 for 90% of
nets). Capacitance is fitted with absolute weights so that long nets set
it. The fast corner gets its own values through ``-corner fast``. The
placement estimate (``set_wire_rc``) is fitted on Steiner length, which is
0.92 of the routed length in sum.

::

   estimate est_final_grt_fitted_slow.spef against sign-off slow, nets with routed length >= 100 um
     SIGNAL C  nets 12527  sum ratio 1.009  median 1.019  p05 0.819  p95 1.435  sd 0.202
     SIGNAL R  nets 12527  sum ratio 0.970  median 1.004  p05 0.757  p95 1.183  sd 0.134
     CLOCK  C  nets  1890  sum ratio 1.053  median 1.094  p05 0.889  p95 1.440  sd 0.173

The flow sources the file through ``LAYER_PARASITICS_FILE``, which the
flow's load and open scripts read in place of ``setRC.tcl``. Detailed
placement sources ``setRC.tcl`` again after loading, so its post-step hook
must source the file itself.

Validation
----------

Each corner was timed in its own session on the final database, with
sign-off's constraints, libraries and on-chip variation. We used
``estimate_parasitics -global_routing`` on the guides stored with the
database and then read the sign-off SPEF. The SPEF session gives exactly
the sign-off worst slacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform model
     - Fitted model
     - Sign-off SPEF
   * - setup WNS, slow
     - -0.029 ns
     - -0.889 ns
     - -0.889 ns
   * - setup endpoints below zero, slow
     - 1
     - 229
     - 98
   * - hold WNS, slow
     - -0.303 ns
     - -0.310 ns
     - -0.316 ns
   * - setup WNS, fast
     - 1.843 ns
     - 1.982 ns
     - 1.948 ns
   * - hold WNS, fast
     - -0.531 ns
     - -0.287 ns
     - -0.252 ns
   * - largest error on sign-off's worst ten, setup slow
     - 1.762 ns
     - 0.751 ns
     -
   * - largest error on sign-off's worst ten, hold slow
     - 0.216 ns
     - 0.120 ns
     -
   * - largest error on sign-off's worst ten, fast
     - 0.403 ns
     - 0.068 ns
     -

The fast corner is within 100 ps on the worst ten setup and hold
endpoints. At the slow corner the worst slack now matches, but the SAD
array's ``slice`` endpoints are still 0.15 to 0.75 ns optimistic and other
paths are pessimistic. On ``slice[0][88]`` the data path is 0.41 ns faster
in the estimate, mostly on weak cells (``nor3_1``, ``o21ai_1``) whose short
nets carry 20% to 30% more capacitance in the dense SAD array than the
average coupling gives. A per-layer model can't follow that.

Hold at the slow corner is -0.30 ns with either model, so that miss does
not come from parasitics and needs its own look.

Margins
-------

With the fitted model, the estimate is under the extracted capacitance by
at most 18% for 95% of signal nets of 100 um or more, and by at most 24%
for 99% of them. We therefore propose ``CAP_MARGIN`` and ``SLEW_MARGIN`` of
20 in place of 40.

Not checked
-----------

- No flow was run with the new file. The margins and the validation rest
  on the clean run's netlist.
- The typical corner was fitted (``*C_UNIT 1 PF``) but not timed.
- Clock nets use the signal layer values at global route. Their wider
  spacing makes them 5% heavier than extracted in sum.
