ECO 2 layout
============

ECO 2 makes release 1.3 from release 1.2's routed database (``build/fcp_eco1/6_3_eco1``) in ``build/fcp_eco2``.
The figures below are those of the adopted layout, run from the scripts of commit ``35ed3c3`` in a trial folder
(``build/fcp_eco2_l8``) with eight threads. The release run of the same commit rebuilds it from a clean checkout
(``runs/release.rst``).

Netlist patch
-------------

Synthesis of the twice-patched RTL like release 1.2's built 184 of 199 operators as release 1.2's run did, but
its gate mapping of the unchanged logic still differed throughout, and 136 registers of the decoder and the
partner credit came out named by another reset style. A first patch that compared gates found 8,170 changed
endpoints. ``scripts/eco2_netlist.py`` therefore simulates release 1.2's synthesis, the new synthesis and the
routed start netlist on the same 4,096 random values of every register, macro output and input, takes an
endpoint as changed where its values or its set of source registers differ, and reuses a start net wherever it
computes the same values from the same sources. It keeps the start's register names, never reuses a net across
a synthesis buffer, and gives no start net more than eight new loads.

================================ ==========
Figure (``patch.txt``)           Value
================================ ==========
Registers added, dropped         280, 2
Endpoints that change            1,330
Gates carried from synthesis     2,861
Cells the patch adds             3,141
Gates swept                      1,906
Start nets reused                566
Pins reconnected                 1,050
Scan inputs moved                276
Longest chain                    1,447
Nets connected                   5,471
================================ ==========

The changed endpoints are the read-ahead buffer and output stage (768 entry bits, 256 skid bits, 128 output
bits and their controls), the forwarder's grant, cell return and release registers and the four bank enables,
which change through ``pair_ready``, the register file's ``ENABLE`` bits, Link Reset request and ``STATUS``
read, which take the new loaded report, and a few decoder registers whose synthesized logic differs. The plan
expected 800 to 1,200 cells. The forwarder's and the bank enables' cones came whole, which makes the patch
larger (review finding J2).

Layout
------

The stage takes out the fill, applies the patch, places each new cell at the middle of the pins it connects to
and legalizes the new cells with every start cell locked. It hangs the new registers on the core clock leaves
(below), reads the constraints again so that the crossing bounds take in the new registers, and repairs. The
start's cells stay locked and untouched while slew, fanout (at most 32) and setup of the new cells are repaired,
then may change only their threshold, with buffers on the nets they drive, and hold is repaired last with delay
cells. The touched nets are routed again, the rows are filled, and the stage stops if a kept cell moved or
changed drive.

=============================== =================== ===================
Figure                          Release 1.2         Release 1.3
=============================== =================== ===================
Cells added, removed                                3,863, 1,908
Kept cells moved, resized                           0, 0 (no threshold swap was needed)
Nets routed again                                   6,421
Router violations, antennas                         0, 0
Setup WNS, func64 and func32 SS +21.7 ps            +19.4 ps
Hold WNS, FF                    +4.2 ps             +5.0 ps
Core insertion, skew at SS      352.1 ps, 22.1 ps   356.2 ps, 25.6 ps
=============================== =================== ===================

These are the flow's own extraction figures (``6_4_eco2.txt``). ``make check-eco2-kept`` found 45,223 kept
cells, none moved and none with another master, and it refuses a copy of the DEF with one cell moved by a site.

Paths by class
--------------

``make eco2-classes``, func64 at SS. The placed column has the touched nets estimated from placement.

================= ============= ======================= ======================= =================================
Class             Release 1.2   ECO 2 placed            ECO 2 final             Worst end on the final layout
================= ============= ======================= ======================= =================================
pair to buffer    +414.6 ps     +392.0 ps               +327.6 ps               ``ahead_data[0][238]``
buffer to output  +367.6 ps     +435.7 ps               +415.2 ps               ``xbar_data[116]``
state to banks    +115.2 ps     +95.7 ps                +95.2 ps                ``u_bank1`` ``ce_in``
bank inputs       +82.3 ps      +95.7 ps                +95.2 ps                ``u_bank1`` ``ce_in``
xbar_ready in     +59.0 ps      +27.3 ps                +38.9 ps                ``out_info[6]``
recovery          +40.2 ps      +23.2 ps                +42.3 ps                ``recover_lost[3]``
credit loop       +51.4 ps      +55.8 ps                +65.7 ps                ``load[70]``
pair select       +180.3 ps     +149.1 ps               +158.8 ps               ``pair_data[0][96]``
xbar outputs      +91.0 ps      +86.1 ps                +88.6 ps                ``xbar_words[1]``
worst             +21.7 ps      +23.2 ps                +19.4 ps                ``following_eligible[9]``
================= ============= ======================= ======================= =================================

The bank inputs gained slack: the new enable cones are buffered for their fanout, where release 1.2's carried
more loads on fewer drivers. ``xbar_ready`` now reaches the output stage through its port buffer and one more
level, and keeps +38.9 ps of +59.0 ps.

Clock leaves
------------

Each new register joins the nearest leaf among those that share a parent with its neighbour's leaf, up to
38.81 fF, the largest leaf load that the tree stage built on release 1.2's extraction. A new sink counts its clock
pin (0.448 fF) and the wire from the leaf's nearest sink, and at least 0.8 fF. Beyond that load a new leaf buffer
on the same parent would split the leaf. ``make eco2-clock-record`` reads every leaf's load and every sink's
arrival on both layouts' own extraction:

=============================================== =========================
Figure                                          Value
=============================================== =========================
Leaves that took new sinks                      30 (no new leaf buffer)
Their loads before, after                       12.0 to 27.5 fF, 12.8 to 37.2 fF
Largest leaf that took sinks, after             37.2 fF (limit 38.81 fF)
Arrival shift of the 5,096 kept sinks at SS     +0.4 to +18.6 ps, +3.9 ps on average
Arrival of the 280 new sinks at SS              346.1 to 367.7 ps
Core mean, before and after                     352.1 ps, 356.2 ps
=============================================== =========================

Four earlier rules were tried on the same patch and dropped, each on a routed trial:

- The nearest leaf by buffer place, when nets above the last level counted as leaves, put 272 registers on a
  net that drives leaf buffers: core skew 77.8 ps.
- The neighbour's leaf and its siblings with only the pin and the nearest wire counted: skew 25.3 ps, but one
  leaf ended at 39.52 fF on the routed extraction, over the limit.
- 1.2 fF a sink: four leaves overflowed. New leaf buffers with only the overflow gave skew 48.4 ps and setup
  -2.2 ps, and splitting each leaf in half moved kept ``skid_data`` flops onto lighter buffers, which took the
  ``xbar_ready`` input path to -0.7 ps (skew 35.8 ps).
- The nearest leaf of the whole tree, with twice the wire counted: skew 69.7 ps and hold -2.7 ps at FF.

Density
-------

``make eco2-density`` over the box of ``u_datapath.u_xbar_out``'s cells (84.9 to 222.4 um by 13.0 to 73.4 um, 54
squares of 10 um with free rows):

=========== ============ ============ ===========
Layout      Mean         Median       Densest
=========== ============ ============ ===========
Release 1.2 50.2%        54.1%        62.5%
Release 1.3 55.2%        58.1%        86.5%
=========== ============ ============ ===========

The densest square is above release 1.2's densest anywhere (74.3%, review finding J3), and the router still
finished with no violation.

Other checks on the layout
--------------------------

The project's checks on this layout are listed with the release run (``runs/release.rst``). The equivalence job
compared release 1.3's synthesized netlist with its RTL with unknowns of the reference compared strictly
(``golden_x: free``, no read past the end of an array) and found them equivalent. On the routed netlist the same
job ended undecided at its 600 s budget, which counts as a failure, so ``make eco2-equivalence`` runs on the
synthesized netlist and sign-off's equivalence check covers the routed one.

Layout picture: ``doc/layout_eco2.png``.
