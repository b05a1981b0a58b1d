Sign-off timing of the routed layout
====================================

These runs decided four changes to the flow. Each took the complete RTL through placement, the
clock tree and routing (with the trimmed register file abstract of :doc:`macro_abstract`) and
ran the sign-off command's slack, clocks and electrical checks on the final DEF, in all four modes
at SS, TT and FF on extracted wires.

First layout
------------

.. code-block:: text

   fail port_buffers: 336 ports meet logic with no buffer or pad between: ahb_haddr[10], ...
   fail hold/shift/SS: -0.20818 ns (at least 0), u_control_regs.limit_request$_SDFFE_PP0P_/QN
        to u_control_regs.u_limit_request_sync.stage1$_DFF_P_/D; 40 of 28504 endpoints miss
   fail hold/func/FF: -0.003274 ns (at least 0), l2_req_wdata[0] to
        u_request_intake.west_wdata[0]$_DFFE_PP_/D; 5 of 19301 endpoints miss

Sign-off wants a buffer between every port and its logic, and synthesis had put one only on some
outputs. In scan shift the tester drives clk and fab_clk from one source, so the crossings between
the two trees are timed for hold there. The core tree's latency was about 360 ps and the fabric
tree's about 70 ps, and fabric-to-core paths missed hold by up to 208 ps. Five input paths missed
hold at FF by 3 ps, below the flow's own estimate.

The flow now buffers every port after global placement, delays the fabric tree by a chain of
BUFx2 cells at its root to the core tree's mean latency (11 to 13 cells, within 5 ps), and repairs
hold 15 ps past zero after the tree and again on the global routes.

Second layout
-------------

.. code-block:: text

   fail hold/shift/SS: -0.0765 ns (at least 0), scan_in[7] to
        u_control_regs.ahb_hreadyout$_SDFFE_PP1P_/SI; 3 of 28470 endpoints miss

scan_in is timed on clk, and the chains that held fabric flops began with them, so each such
chain's first link was a crossing that the flow's own constraints leave without a hold check. The
chains now start and end on core flops with the fabric flops between, and a lockup latch at each
change of clock.

Third layout
------------

===================================  =============  =============  =============
Item                                 First          Second         Third
===================================  =============  =============  =============
Ports without a buffer               336            0              0
Worst hold, shift, SS                -208 ps        -77 ps         met
Endpoints missing hold, shift, SS    40             3              0
Worst hold, func, FF                 -3.3 ps        met            met
Slack items passed                   78 of 84       81 of 84       84 of 84
Electrical items passed              24 of 25       25 of 25       25 of 25
Clocks items passed                  --             --             44 of 44
===================================  =============  =============  =============

On the third layout sign-off read a worst setup slack of +57.2 ps and a worst hold slack of
+13.2 ps over all modes and corners, against +53.5 ps and +12.9 ps from the flow's own extraction.

Crossing hold in the flow
-------------------------

With the power grid and the committed flow, sign-off's worst hold had fallen to +5.6 ps (shift,
FF), on ``u_control_regs.limit_request`` into the first stage of its synchronizer: a crossing
from the fabric tree to the core tree, about 46 ps of data path against 26 ps of skew. Shift mode
times it because the tester drives both clocks from one source, but the flow's constraints
carried the functional modes' ``set_false_path -hold`` between the two clocks, so hold repair
never saw it, and the ECO trial with a 15 ps hold margin left it unchanged (:doc:`eco`).

The flow's constraints now keep the hold check between the core and fabric clocks (the bounds on
each crossing stay as in the functional modes, and TCK keeps no hold check). Hold repair after the
tree then put in 17 buffers, and the flow read +15.0 ps after the tree and +11.7 ps after routing.
Placement was unchanged (the placed picture is the same file). The sign-off command's slack and
electrical checks on that layout (commit a940f10):

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 329 s
   PASS  slack        84 of 84 items passed, 330 s

The worst hold is now +12.0 ps at FF, on input ports (``scan_in[15]`` into the W queue in shift
mode, and ``l2_req_wstrb[11]``); the crossings have left the list of worst paths. Setup gave up
13.8 ps (+95.8 to +82.0 ps, capture at SS). The whole sign-off of the same layout, the third run
of :doc:`signoff_whole`, gives the figures of every mode.

Not checked here
----------------

The clocks check ran on the third layout alone. Paths through the register files rest on their typical view, derated by 10%,
and are estimates. The layout used the trimmed abstract through a copy of the sign-off
configuration that names it.
