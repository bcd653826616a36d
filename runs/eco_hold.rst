ECO stage on a layout with its hold buffers taken out
=====================================================

``make eco`` (``flow/eco.tcl``) reads the final database and its extraction, and keeps the layout as it is
when every mode meets setup and hold at SS and FF. On the final layout in ``build/be`` it did so. To see the
repair path work, the stage was run on a copy of that database from which all 4,171 hold buffers had been
removed with ``remove_buffers``, leaving their nets unrouted, in a scratch build folder.

The stage found the misses, repaired them with the unchanged cells locked, routed the touched nets again and
extracted the result:

.. code-block:: text

   eco: failing hold_func64_ss_wns_ps hold_func64_ff_wns_ps hold_func32_ss_wns_ps hold_func32_ff_wns_ps
   hold_shift_ss_wns_ps hold_shift_ff_wns_ps
   [INFO RSZ-0046] Found 501 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3030 hold buffers.
   [WARNING DRT-9910] 1 violations are left after 2 rounds; this layout does not close.

============================== ================== ==================
Figure                         before the ECO     after the ECO
============================== ================== ==================
setup, func64 at SS            +26.5 ps           +26.5 ps
hold, func64 at SS / FF        -56.7 / -34.2 ps   +21.6 / +7.6 ps
hold, shift at SS / FF         -159.6 / -100.8 ps +21.6 / +7.6 ps
hold TNS over all scenes       -18,019 ps         0 ps
router violations              1                  1
============================== ================== ==================

The one router violation is the spacing between the pointer and free-list SRAMs that the floorplan leaves
(see the first route), not one of the new wires. The whole stage took about six minutes on three threads. The
ECO needed 3,030 buffers where the clock tree and global route stages had used 4,171 on estimated wires; the
difference was not looked into.
