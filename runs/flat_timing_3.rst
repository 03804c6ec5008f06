Flat timing after the scan restitch, and the slices' clock balance
===================================================================

The scan chains were stitched again by clock leaf (``scan_hold.rst``), and
both levels were routed again. Flat timing then met every slack, but four
fabric input budgets were open (run flat_timing_6)::

   func   slow    u_slice0  fabric  input      +630.5  620     open
   func   slow    u_slice1  fabric  input      +631.6  620     open
   func   slow    u_slice2  fabric  input      +630.3  620     open
   func   slow    u_slice3  fabric  input      +629.0  620     open

The outputs had moved the other way, from 576.6 to 551.1 ps, so the whole
change was a clock offset between the levels. The tree builder balances a
slice by the clock tree path of its timing view, which is the latest
register (302 to 348 ps at SS), but the slice's budgets count from the mean
of its registers, 250.5 ps after its clock pin at SS. The slices' registers
were therefore clocked about 50 ps ahead of the top's, where the budgets
allow 30 ps.

Fix
---

- Each timing view's session now writes the mean clock arrival of the
  slice's registers beside the view.
- After the tree, the top's clock tree stage delays each slice's clock pin
  by BUFx4 buffers until the mean of the slice's registers lies within half
  a buffer of the mean of the top's registers at SS. Each slice took two
  buffers and ended 1.7, -3.7, -3.0 and -1.9 ps from the top's mean.
- The flat timing target now fails when any slice budget is open. It failed
  on the run above and passes on the one below.

Figures
-------

Both runs read the same slice (netlist ``40e46659a84d``, SPEF
``9516e2e89169``, first 12 digits of sha256). The top after the fix has
netlist ``c32a818efae8`` and SPEF ``2b2402b377b5``. Budgets are the delay
used outside the slice at SS, worst instance.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before (flat_timing_6)
     - After (flat_timing_7)
     - Budget
   * - fabric inputs
     - 631.6 ps, open
     - 588.0 ps
     - 620 ps
   * - fabric outputs
     - 551.1 ps
     - 596.6 ps
     - 620 ps
   * - scan inputs, functional mode
     - 678.1 ps
     - 625.1 ps
     - 750 ps
   * - scan outputs, functional mode
     - 664.8 ps
     - 716.0 ps
     - 750 ps
   * - mean clock arrival, top and slices at SS
     - slices about 50 ps early
     - 419.6 ps top, 419.2 to 420.4 ps slices
     -
   * - flat setup at SS, hold at FF
     - +51.9 ps, +9.9 ps
     - +29.8 ps, +10.2 ps
     -

The top's worst setup path is now inside the top, from a response FIFO's
read pointer in ``spine[1]`` to the free count of ``spine[3]``'s tag table
(+29.8 ps). Hold is worst inside the slices (+27.0 ps at SS, +10.2 ps at
FF). The shift mode passes by more than 8.9 ns of setup.

After the ECO, the same sessions on the ECO slice in the frozen top gave
+29.8 ps setup at SS and +7.5 ps hold at FF, with every budget closed
(fabric inputs 588.7 ps, outputs 595.4 ps, scan outputs 715.1 ps); see
``wqs_slice_eco_1.rst``.

Not run: a typical corner in flat timing. Minimum delays outside the slices
are checked only through the hold slack across their edges.
