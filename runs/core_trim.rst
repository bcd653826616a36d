Core tree trim and link rate buffers of releases 1.4 and 2.1
============================================================

The release run at ``bfcde94`` left release 2.1's core tree at 369.5 ps at SS on the flow's extraction, against
the plan of 350 ps within 12.5 ps, and ``check_link_stage`` found ``lnk32_clk_rate_buffer`` one row below release
1.2's place. Both came from the clock tree stage (``flow/fcp1200/cts.tcl``).

Cause
-----

The stage adds root buffers behind the core test mux until the mean on the placement's wire estimate reaches its
aim, then trims the buffer next to the test mux. It trims again after the SRAM trunk is hung, because the trunk
loads the root. Release 2.1's ``cts.log``:

.. code-block:: text

   cts: core_clk mean insertion 371.2 ps at SS after trimming (add BUFx3_ASAP7_75t_L), planned 370
   cts: core_clk mean insertion 379.6 ps at SS after trimming (keep ), planned 370

The trunk added 8.4 ps, and the second trim could only swap the first buffer or add one, which came no nearer. The
aim of 370 ps was set on the base grade, whose extraction read 20 to 22 ps under the estimate. On both releases the
extraction read only 9 to 10 ps under it (370.2 against 361.2 ps on release 1.4, 379.6 against 369.5 ps on
release 2.1), so even a trim to 370 ps would have left release 2.1 at the edge of its tolerance.

The rate buffers are added by the clock tree stage, after the link stage cells are fixed, and were placed on
their request register and legalized. On release 2.1 the new twin and dwell registers took the row that release
1.2's buffer had, so legalization moved it 0.27 um.

Fix
---

``db0053e`` aims the core tree at 360 ps on the estimate. The trim now also tries the tree without the buffer
next to the test mux, with every cell in place of the buffer behind it, which reaches the values between whole
buffers. ``scripts/release_places.py`` adds the two rate buffers to ``flow/fcp1200/release12_places.txt``, and the
clock tree stage fixes them at those places and orientations.

Results
-------

Both grades were laid out again from the same placement in the development build, with the flow files of
``db0053e``. Flow figures from ``cts.log`` and ``6_2_eco.txt``; the release run's from
``runs/release14_layout.rst``:

============================================ ============ ============ ============ ============
Figure (flow)                                1.4 before   1.4 after    2.1 before   2.1 after
============================================ ============ ============ ============ ============
Core mean after the second trim, estimate    370.2        359.5        379.6        360.1
Core mean insertion at SS, extraction        361.2        349.6        369.5        348.8
Core skew at SS                              16.2         16.5         13.2         14.8
Link mean insertion at SS, 64GFC             424.2        423.1        429.3        427.6
Setup, final, func64 SS                      +37.1        +18.9        +33.3        +28.1
============================================ ============ ============ ============ ============

The link trims of both grades now take out one buffer and put an HB3xp67 behind it (439.3 and 439.4 ps on the
estimate, against 441.2 and 440.4). ``check_link_stage`` passes on release 2.1's trial layout with both rate
buffers at release 1.2's places, and fails on the layout of ``bfcde94`` as before. Release 1.4's setup slack fell
from +37.1 to +18.9 ps on the flow's extraction, and every scene of both grades meets setup and hold.

``signoff run signoff/fcp1200_release21.toml --release`` on release 2.1's trial layout gave ``SIGNOFF PASS``
(30 checks passed, the record check within its bounds) in 25 minutes, with setup +26.2 ps and hold +16.1 ps, and
the core clock at the registers 350.9 ps after the pin at SS on the command's own arrivals. ``make
checks-release21`` on the same layout then passed every project check, the clock check with its core tree within
350 ± 12.5 ps and the link stage check included:

.. code-block:: text

   SIGNOFF PASS fcp1200_release21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_clocks: PASS
   check_link_stage: PASS

These are trial runs of the development build. The release figures are those of the release run
(``runs/release.rst``).
