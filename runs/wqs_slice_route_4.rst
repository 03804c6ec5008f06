Slice routed on the placed contexts' budgets
============================================

Flat timing of the first routed top with its slices
(``flat_timing_1.rst``) found the slice's fabric inputs using 600.3 ps of
their 580 ps budget, and its scan pins up to 673.1 ps of 500. The fabric
budget was raised to 620 ps and the functional budget of ``scan_in*`` and
``scan_out*`` to 750 ps (``doc/budgets.rst``), in
``constraints/wqs_slice.sdc`` and ``signoff/wqs_slice.impl.toml``, and the
slice was built again from synthesis. The constraints are an input of every
stage, so ``make`` ran them all.

The first run of this kind (``slice_route_4``) also gave ``scan_en`` the
750 ps of the chains. The layout flow times ``scan_en`` at the functional
period, and with 328 ps left inside, its tree to all 4,961 flops was built
in SLVT: 6,241 of the 31,817 routed cells were SLVT (19.6%, against 3.3% in
``slice_route_3``), 2,459 of them from synthesis already. The target is
35%, so the run passed, but the cells served no path that either sign-off
mode times. ``scan_en`` now keeps the links' 500 ps, and the second run
(``slice_route_5``) has 864 SLVT cells of 31,055 (2.8%).

Both runs routed with no congested gcell and no router violation, and both
passed the whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slice_route_3
     - slice_route_4
     - slice_route_5
   * - fabric and scan budgets, func (ps)
     - 580, 500
     - 620, 750 (``scan_en`` too)
     - 620, 750 (``scan_en`` 500)
   * - synthesized cells
     - 25,125
     - 25,058
     - 25,058
   * - routed cells, SLVT share
     - 31,029, 3.3%
     - 31,817, 19.6%
     - 31,055, 2.8%
   * - global route, setup at SS, hold at FF (ps)
     - not kept
     - +11.2, +10.0
     - +23.7, +10.2
   * - sign-off setup at SS, hold at FF (ps)
     - +30.8, +7.2
     - +69.2, +8.9
     - +49.9, +6.2
   * - sign-off IR drop, power
     - 0.48%, 61.4 mW
     - 0.42%, 61.5 mW
     - 0.48%, 61.3 mW
   * - sign-off run
     - slice_signoff_1
     - slice_signoff_3, PASS
     - slice_signoff_4, PASS

``slice_signoff_2`` repeated the sign-off of ``slice_route_3`` after its GDS
was streamed again by the changed merge script. It passed with the same
figures.

The last run's figures from ``slice_signoff_4``: 27 checks pass, clock skew
38.5 ps, skew at the port registers 28.5 ps, utilization 58.6%, cell area
4,282.6 um2, 29 of 30 mutants caught (the survivor is the idle read enable
of one next-pointer memory, as before).

Noticed and left alone
----------------------

- Hold at FF inside the slice is +6.2 ps at sign-off and +6.7 ps in our own
  extraction, a little less than in ``slice_route_3``. The worst paths are
  scan paths between the scheduler's queue registers.
- The starting utilization of the synthesized netlist is 51.0%, at the
  lower edge of the 51% to 53% that ``make targets`` accepts.
