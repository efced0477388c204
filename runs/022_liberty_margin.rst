Run 022: Liberty margin, the kit's cell views against the platform's
===================================================================

The flow and sign-off time the standard cells with the flow platform's
Liberty (revision 0.1.3). The installed kit's own views (revision 0.1.4)
have larger delays and pin capacitances, and run 016 found them about
0.3 ns slower on release 1.3's worst paths. ``make liberty-check`` times a
level's last layout in the router's timer with each view set, one session
per view, corner and mode, with the macros' views and the layout's own
per-corner extraction unchanged. It is a cross-check, not a sign-off. Its
table fails on a missing run, an unparsed line or a missing endpoint; with
the grade's fix stage not yet written it stopped on the missing SPEF and
wrote nothing.

Release 1.5 layouts
-------------------

Worst slack in ns, the working build's layouts of run 023 (the same layouts
as run 024's clean build, whose final DEFs are identical).

.. list-table::
   :header-rows: 1

   * - Level
     - Func setup, slow, 0.1.3 / 0.1.4
     - Func hold, fast, 0.1.3 / 0.1.4
     - Shift setup, slow, 0.1.3 / 0.1.4
     - Shift hold, fast, 0.1.3 / 0.1.4
   * - Base revision
     - +1.183 / +0.910
     - +0.082 / +0.053
     - +3.612 / +3.543
     - +0.091 / +0.061
   * - Final revision
     - +1.183 / +0.865
     - +0.045 / +0.017
     - +3.526 / +3.453
     - +0.045 / +0.017
   * - Revision 3
     - +1.183 / +0.865
     - +0.045 / +0.017
     - +3.526 / +3.453
     - +0.045 / +0.017
   * - 130 MHz grade
     - +1.023 / +0.738
     - +0.084 / +0.061
     - +2.360 / +2.296
     - +0.084 / +0.061

With the kit's views the worst func setup at the slow corner is
``g_lane[1].u_lane.wr_q[18]`` in the base revision (+0.910 ns),
``u_fitter.u_pass.residual[37]`` in the final revision and revision 3
(+0.865 ns) and ``u_fitter.u_multiplier.product[45]`` in the grade
(+0.738 ns). The worst hold is ``u_fitter.u_reader.index[6]``'s scan input
at the fast corner in the final revision and revision 3 (+0.017 ns) and
``u_fitter.u_pass.sum_w[11]``'s in the grade (+0.061 ns). The kit's views
take 0.27 to 0.32 ns from func setup at the slow corner, 0.06 to 0.09 ns at
the fast corner, and 0.03 to 0.05 ns from hold. Every figure stays
positive, so no level carries a negative margin against the kit's views,
but the final revision's and revision 3's hold margin against them is
17 ps at the fast corner.

Release 1.4 layouts
-------------------

The same check on run 019's layouts, whose final DEFs the working build
still held:

.. list-table::
   :header-rows: 1

   * - Level
     - Func setup, slow, 0.1.3 / 0.1.4
     - Func hold, fast, 0.1.3 / 0.1.4
   * - Base revision
     - +1.240 / +0.973
     - +0.059 / +0.022
   * - Final revision and revision 3
     - +1.225 / +0.941
     - +0.061 / +0.038

Correlation
-----------

With the platform's views the check reads within 0.07 ns of sign-off. On
release 1.4's base layout its func setup at the slow corner is 1.240 ns
against sign-off's 1.306 ns, and on the final revision 1.225 against
1.263 ns; the other seven figures of each lie within 0.022 ns. Part of the
gap is the router's own extraction, since sign-off extracts afresh. On the
release 1.5 layouts: base 1.183 against 1.309 ns, the grade 1.023 against
1.023 ns.
