Scan capture mode
=================

Release 1.0 timed shift but no capture cycle. In shift ``scan_en`` at 1 opens every clock gate, and the paths
between the three trees were timed only because the scan flip-flop's D check carries no condition on
``scan_en``. The fourth mode, ``capture``, sets ``test_mode`` to 1 and ``scan_en`` to 0 with ``scan_clk`` on
every root (``constraints/capture.sdc``). It shares the clocks, the port budgets of shift (40% of the scan
period on every timed port) and the crossing rules with the other modes.

First sign-off run
------------------

The capture constraints were first read by the sign-off command on the release 1.0 layout
(``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions,crossings`` with ``-D build=build/fcp4``,
``build/so_cap0``). Slack passed 96 of 96 items and electrical 25 of 25. Crossings failed on 17 crossings that
capture brings and no entry named:

.. code-block:: text

   fail unlisted/capture: 17 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
   u_rst_core_mgmt.u_stage1 (scan_clk), rst_lnk_n (asynchronous) to u_rst_lnk_lnk.u_stage1 (scan_clk), ...
       scheme = "?"; from = ["u_rate_mux.u_en64"]; to = ["u_rate_mux.u_req32"]
       scheme = "?"; from = ["u_rate_mux.u_en32"]; to = ["u_decoder.u_rate_sync.u_stage0", "u_rate_mux.u_req64"]

The functional modes hold the rate mux's enables by case analysis and name the reset crossings for those modes
only, and the crossings check does not search shift. In capture the enables are free, and the reset
synchronizers run on ``scan_clk``. Three entries were added to ``signoff/fcp.toml``, each for capture only: the
reset pins into their synchronizers, each enable into the other clock's request register (the first of the two
registers that synchronize the select), and the 32GFC enable into the link domain's two-register synchronizer.
The first form of the second entry failed, because the logic ahead of each request register also takes
``lnk_rate_sel``:

.. code-block:: text

   fail synchroniser/u_rate_mux.u_en64: in mode capture, logic ahead of u_rate_mux.u_req32 joins lnk_rate_sel,
   u_rate_mux.u_en64 and can glitch (a clock mux's select goes under gated_by)

With ``lnk_rate_sel`` named under ``gated_by`` the check passed 16 of 16 items on the layout with the SRAM trunk
(``build/so_b1x``). The same layout passed slack (96 of 96) and electrical (25 of 25) in ``build/so_b1``.

Hold buffers
------------

The flow was run twice from the same placement with the SRAM trunk, once timing and repairing the three modes
of release 1.0 and once with capture as well. Both found 649 endpoints under the hold margin at the clock tree
stage and inserted 897 hold buffers, and their final DEFs are byte-identical. Capture added no hold buffer and
changed no figure of the layout.

``make capture-account`` times shift and capture at SS and FF on the final extraction and counts the endpoints
of each by class. Every class has the same endpoints and the same worst slack in both modes, and capture has no
endpoint that shift lacks. The flow's timer times the clock gates' enables in shift too, because their checks do
not depend on ``scan_en`` either. Hold on the release 1.1 layout (``build/fcp``, worst slack in ps, no endpoint
of any class under 0 ps):

============================== ========= ============ ============ ============ ============
Class                          Endpoints Shift SS     Capture SS   Shift FF     Capture FF
============================== ========= ============ ============ ============ ============
D of scan flip-flops           8,858     4.7          4.7          3.9          3.9
SI of scan flip-flops          8,871     12.9         12.9         4.2          4.2
SRAM inputs                    1,139     145.2        145.2        51.4         51.4
clock gate enables             32        208.3        208.3        94.2         94.2
D of other flip-flops          23        41.0         41.0         12.7         12.7
gating checks at the rate mux  2         115.2        115.2        49.4         49.4
outputs                        203       108.4        108.4        35.1         35.1
============================== ========= ============ ============ ============ ============

Not checked
-----------

- The sign-off command's own timer may treat ``scan_en`` at 1 differently at the clock gates; only its verdicts
  were read, not its endpoint lists.
- Capture was not simulated. The bench and the scan shift check run the functional modes and shift.
