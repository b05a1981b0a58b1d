Timing models and the sign-off timer
====================================

This run decided how the hand-off timing models are written. The release 1.1 build of the 1 GHz
grade failed ``make check-models`` on 8 of 8,414 arcs, all input hold arcs that the models read
more pessimistically than the sign-off timer reads the routed block. The layouts are those of
release 1.1 for both grades, and the views were written again at commit c83a0ae.

Cause
-----

The worst arc was ``axi_rid[3]`` at SS. Its min path runs through two buffers and the AO32 cell
``_63506_`` into ``u_read_response.r_id[3]``. Both timers gave every stage the same figures but
one (layout tool's ``report_checks -path_delay min``, then the sign-off timer's):

.. code-block:: text

   47.89    2.96  356.39 v _63506_/A2 (AO32x1_ASAP7_75t_R)
   0.53   11.19   27.21  383.60 v _63506_/Y (AO32x1_ASAP7_75t_R)

   47.91    2.96   67.32 v _63506_/A2 (AO32x1_ASAP7_75t_R)
   0.53   12.66   42.45  109.77 v _63506_/Y (AO32x1_ASAP7_75t_R)

``report_dcalc -min`` on that arc showed the same input slew (47.9 ps), load (Ceff 0.530 fF, a pi
model of 0.473 and 0.058 fF through 0.079 kohm) and table point in both. The smallest of the
arc's conditional tables, ``!B1 * !B2``, gives 44.68 ps, and the 5% early derate makes 42.45 ps.
Only the layout tool then added:

.. code-block:: text

   Inputs that switch together: delay -16.039, slew -3.473

Synthesis left this cell with A2 and A3 on one net (``net2535``), and the layout tool times such
inputs as switching together, 16.0 ps faster before the derate. The sign-off timer times each
arc alone. The paths from ``axi_rid[4]`` and ``ahb_hwdata[7]`` pass the same kind of cell.

Fix
---

The view sessions now time the inputs of a gate that carry one signal one by one (a setting in
the tools' hook for the view sessions). The models of both grades were written again and
checked against the same routed blocks. Setup arcs moved too, at 800 MHz by up to 3.7 ps
towards the block.

==========  ======  ====================================  ====================================
Grade       Corner  Before: outside 10 ps, most pessim.   After: outside 10 ps, most pessim.
==========  ======  ====================================  ====================================
1 GHz       SS      3 a model, 16.2 ps (hold)             0, 0.9 ps (setup)
1 GHz       TT      2, 11.2 ps (hold)                     0, 0.8 ps (setup)
1 GHz       FF      0, 8.3 ps (hold)                      0, 0.6 ps (setup)
800 MHz     SS      0, 7.4 ps (hold)                      0, 1.5 ps (setup)
800 MHz     TT      0, 5.0 ps (hold)                      0, 0.9 ps (setup)
800 MHz     FF      0, 3.9 ps (hold)                      0, 0.6 ps (setup)
==========  ======  ====================================  ====================================

The most optimistic arc reads 0.2 ps above the block in every model, before and after, against
the check's 2 ps. The SS and FF rows hold for the functional and scan shift models alike. The
800 MHz models therefore changed, and they are committed again with the 1 GHz ones. The planted
fault of the check (a hold arc made 30 ps optimistic) is run by the faults check of each
grade's whole sign-off.
