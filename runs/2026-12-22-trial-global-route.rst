Trial global route of the placement
===================================

The plan judges congestion beside the SRAM strips from the global route
before detailed routing. Since the clock tree is not built yet, we routed the
placement of the committed RTL (8923bc8) outside the flow, after the trial
``repair_timing`` pass, with the layer adjustments that suit this kit at
size (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). The clock nets are
still unbuffered (``GRT-0002 Maximum degree: 3905``), so the figures are an
early view only.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          371199        208188           56.09%             0 /  3 / 721
   Metal3          508167        317460           62.47%            10 /  1 / 744
   Metal4          909437        229648           25.25%             1 /  4 / 1150
   Metal5          740744        256642           34.65%             7 /  0 / 450
   Total          2529547       1011938           40.00%            18 /  8 / 3065
   [INFO GRT-0303] Global routing runtime = 00:12:38

We sorted the congestion report's cells by floorplan region:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
   * - over banks 2, 3, 6 and 7
     - 2,374
   * - channel C2
     - 392
   * - rest of the macro block
     - 158
   * - west strip
     - 94
   * - spine
     - 44
   * - channel C1
     - 2

Nearly all the overflow over the banks is in cells of zero capacity, and in
the second run below most of it is vertical: routes from channel C2 up to C1
and down to the band were laid across banks where no vertical layer passes.
The rest sits in channel C2 itself, which carries the read data of four banks,
the fill data from the spine and the traffic to the window store at the
spine's foot.

Sparser SRAM grid
-----------------

A grid with half the Metal5 stripes over the banks and the scan delay raised
Metal5's resource by 0.2% only (742,150 against 740,744). On a new placement
with that grid the overflow was 3,963, again over banks 2, 3, 6 and 7 (3,184,
of which 2,321 vertical) and in channel C2 (454). The grid went back to one
stripe every 7.56 um.

Not settled
-----------

The route needs the clock tree before it can decide the floorplan. Levers
that we have not tried: a lower adjustment on Metal2, a wider spine or side
strips, and a register stage for the traffic between channel C2 and the band.
