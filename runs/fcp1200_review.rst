Review of the 1,200 MHz grade
=============================

The grade was reviewed twice, each time by a separate review pass that had written none of what it read. The
findings, their fixes and the runs that cover them are in ``doc/design_review.rst`` (1,200 MHz grade); this
record says what each pass read and what it found, and where each finding stands at release 2.0 (commit
``a57d460``).

Plan review, before layout
--------------------------

Read: the grade's sections of the physical design page and the specification, and the grade's locked limits,
against the requirements and release 1.2's documents, RTL and run records. It found four faults in the plan and
none in the limits.

==== ============================================================ ============================================
Id   Finding                                                      At release 2.0
==== ============================================================ ============================================
G1   the BB_SCs recovery registers fall to -64.4 ps at 833.33 ps, met: +46.7 ps on the final layout
     below the credit loop, and the plan named only the loop; a   (runs/fcp1200_layout.rst); no retiming patch
     retiming fallback held only to the locked bench could change was needed
     the function unseen
G2   the new trees were held only to their means and a 5 ps duty  link tree 10.5 ps late at sign-off, limit 8
     budget; a link tree 30 ps early misses hold at the PCS by    ps early (make check-clocks-1200); link
     about 22 ps, and a new rate mux with 3 ps of distortion      stage kept cell for cell (make check-link-
     leaves the link root under its floor                         stage); 1.44 and 3.78 ps of distortion
G3   RVT-only spares up to 25 um away cannot mend the cones that  56 fast groups within 8.77 um of the cones
     the grade closes by threshold                                (make check-spares, with its refusals)
G4   the SRAM read row took the wrong access and select, and the  new rows on the physical design page; +110.1
     early SRAM clock costs the bank inputs, for which the plan   ps and +67.7 ps on the final layout
     had no row                                                   (estimates)
==== ============================================================ ============================================

Review of the scripts, patch and first placed timing, before routing
---------------------------------------------------------------------

Read before the adopted layout was routed: the grade's section of the physical design page, its scripts and
constraints, the read-ahead patch and the first placed timing of the patched RTL. The pass proved the patch's
buffer invariants by k-induction and ran the locked testbench with a random order, loss and hold test on the
patch; its proof and test files were its own and are not in the repository. It compared the abstract of two grade
layouts with release 1.2's and recomputed the plan's budgets. It found four faults.

==== ============================================================ ============================================
Id   Finding                                                      At release 2.0
==== ============================================================ ============================================
G6   the pages said that the grade behaves as release 1.2 cycle   fixed in the pages: every rule and bound
     for cycle; with the deeper buffer, lane interleaving and the holds for both grades, and the order can
     cycle of a credit request can differ by a few cycles         differ
G7   the patch reads a three-entry buffer with two-bit pointers,  open: pending row fcp1200-equivalence-
     so the grade's equivalence job lets an unknown of the        strict; sign-off's equiv and rtl checks pass
     reference match anything
G8   the interface page promised for both grades that xbar_valid  open for release 1.2: stated in the
     falls only when no lane has a unit ready, which release 1.2  interface page and the README; pending row
     breaks (G5)                                                  fcp_eco1-read-ahead
G9   the SRAM clocks lead the core mean by 58 to 113 ps on the    recorded on the physical design page; the
     grade's extraction, not 60 to 91 ps, so the bank input row   worst bank input path meets setup with +67.7
     is narrower                                                  ps
==== ============================================================ ============================================

The abstract that the pass compared by hand is held by the sign-off command's frozen table on every run of the
grade, and in the release 2.0 run the two grades' LEF abstracts were byte for byte the same
(``runs/release.rst``).
