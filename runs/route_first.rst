First detailed route
====================

The first full route ran ``make route`` on the clock trees of the 07:34 placement in ``build/be``. Global
routing ended with 12 gcell edges over the capacity that the 25% layer adjustment leaves, all with free tracks,
and with the tightest gcell at 94% of what detailed routing can fill. After repair on the global routes setup
was +28.3 ps and hold +7.9 ps at FF, so detailed routing was started. It converged in five rounds (4,401, 831,
157, 26, 12, then 0 violations) and took 20 s of wall time on four threads.

Two faults remained:

.. code-block:: text

   [WARNING DRT-9910] 1 violations are left after 10 rounds; this layout does not close.
   violation type: Metal Spacing
       srcs: inst:u_free.u_macro inst:u_next.u_macro
       bbox = (138.6620, 82.9920) - (138.7260, 124.9920) on Layer M4
   [ERROR DPL-0050] No fillers found for LVTN.

The marker lies between the pointer and free-list SRAMs, which the floorplan places back to back in the centre
column one site apart (0.064 um). Their M4 obstructions are wide metal, for which the technology LEF asks 0.072
um of spacing, so no routing can clear it. The floorplan must leave at least two sites (0.108 um) between the
two macros; that change belongs to the floorplan script and is asked for there.

The fill step stopped because rows that hold LVT cells need fill cells of the same threshold to keep their
implant whole. The route script now offers the fill and decap cells of every threshold in use.

============================ ============== ==============
Figure                       first route    second route
============================ ============== ==============
overflow past adjustment     12 edges       12 edges
router violations            1              1
antenna violations           0              0
fill                         failed         done
setup at global route, SS    +28.3 ps       +28.3 ps
hold at global route, FF     +7.9 ps        +7.9 ps
============================ ============== ==============

The technology LEF has no antenna rules, so the antenna check finds nothing to repair; the kit also has no
diode cell. Metal density fill was not run, because the platform provides no fill rules for it.
