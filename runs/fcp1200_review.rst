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

==== ======================================================================== ===================================
Id   Finding                                                                  At release 2.0
==== ======================================================================== ===================================
G1   the BB_SCs recovery registers fall to -64.4 ps at 833.33 ps, below the   met: +46.7 ps on the final layout
     credit loop, and the plan named only the loop; a retiming fallback held  (``runs/fcp1200_layout.rst``); no
     only to the locked bench could change the function unseen               retiming patch was needed
G2   the new trees were held only to their means and a 5 ps duty budget: a  link tree 10.5 ps late at sign-off,
     link tree 30 ps early misses hold at the PCS by about 22 ps, and a new   limit 8 ps early
     rate mux with 3 ps of distortion leaves the link root under its floor    (``make check-clocks-1200``); link
                                                                              stage kept cell for cell
                                                                              (``make check-link-stage``); 1.44
                                                                              and 3.78 ps of distortion
G3   RVT-only spares up to 25 um away cannot mend the cones that the grade    56 fast groups within 8.77 um of
     closes by threshold                                                      the cones (``make check-spares``,
                                                                              with its refusals)
G4   the SRAM read row took the wrong access and select, and the early SRAM   new rows on the physical design
     clock costs the bank inputs, for which the plan had no row               page; +110.1 ps and +67.7 ps on
                                                                              the final layout (estimates)
==== ======================================================================== ===================================

Review of the scripts, patch and first placed timing, before routing
---------------------------------------------------------------------

Read before the adopted layout was routed: the grade's section of the physical design page, its scripts and
constraints, the read-ahead patch and the first placed timing of the patched RTL. The pass proved the patch's
buffer invariants by k-induction and ran the locked testbench with a random order, loss and hold test on the
patch; its proof and test files were its own and are not in the repository. It compared the abstract of two grade
layouts with release 1.2's and recomputed the plan's budgets. It found four faults.

==== ======================================================================== ===================================
Id   Finding                                                                  At release 2.0
==== ======================================================================== ===================================
G6   the pages said that the grade behaves as release 1.2 cycle for cycle;    fixed in the pages: every rule and
     with the deeper buffer, lane interleaving and the cycle of a credit      bound holds for both grades, and
     request can differ by a few cycles                                       the order can differ
G7   the patch reads a three-entry buffer with two-bit pointers, so the       open: pending row
     grade's equivalence job lets an unknown of the reference match anything  ``fcp1200-equivalence-strict``;
                                                                              sign-off's equiv and rtl pass
G8   the interface page promised for both grades that ``xbar_valid`` falls    open for release 1.2: stated in the
     only when no lane has a unit ready, which release 1.2 breaks (G5)        interface page and the README;
                                                                              pending row ``fcp_eco1-read-ahead``
G9   the SRAM clocks lead the core mean by 58 to 113 ps on the grade's        recorded on the physical design
     extraction, not 60 to 91 ps, so the bank input row is narrower           page; the worst bank input path
                                                                              meets setup with +67.7 ps
==== ======================================================================== ===================================

The abstract that the pass compared by hand is held by the sign-off command's frozen table on every run of the
grade, and in the release 2.0 run the two grades' LEF abstracts were byte for byte the same
(``runs/release.rst``).
