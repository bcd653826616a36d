ECO 1 on the release 1.1 layout
===============================

``make eco1`` rebuilt the release 1.1 database from the frozen scripts (its DEF byte for byte that of release
1.1), synthesized the patched RTL like the frozen release (its log reports 183 of 199 operators built as the
reference's choices file tells), wrote the netlist patch and laid it out in ``build/fcp_eco1``. The layout step took 7
minutes at eight threads. The patch, as ``scripts/eco_netlist.py`` reported it::

  eco_netlist: 16 registers added, 0 dropped
  eco_netlist: the synchronized write pointer joins at net _11881_, driven by _45302_, with 2 loads
  eco_netlist: the read side's reset gates the synchronized pointer through net net3355
  eco_netlist: 30 credit manager loads of credit_avail move to avail_seen
  eco_netlist: cells left without loads: 0
  eco_netlist: 44 cells to add, 48 loads to move, 0 cells to sweep

The new cells were placed with every other cell locked (largest move 1.0 um in legalization). Repair at the
placement estimates found 125 setup endpoints below zero, all on nets that the patch touched, and mended them by
changing the threshold of 5 cells. It found no hold miss, and every new register's data and scan inputs kept
more than 5 ps of hold (the least was 24.9 ps, at the scan input of ``rd_gap``). The router left no violation.
``make equivalence`` on the ECO netlist against the patched RTL gave ``Verdict: EQUIVALENT``.

The sign-off run of ``runs/signoff_eco1.rst`` gave these figures, beside those of release 1.1 from
``runs/signoff_release11.rst``. Flow figures come from the layout's own reports (``6_2_eco.txt`` and
``6_3_eco1.txt``) and ``make eco1-loop``.

========================================= ======================= =======================
Figure                                    Release 1.1             Release 1.2 (ECO)
========================================= ======================= =======================
cells added / removed / resized / moved   \-                      44 / 0 / 7 / 0
nets routed again                         \-                      121 (sign-off's count)
placed standard cells                     47,080                  47,124
hold buffers                              1,210                   1,210 (none added)
cell area                                 7,241.6 um2             7,249.3 um2
wire length                               396,026 um              396,620 um
setup slack, func64 and func32 at SS      +42.8 ps                +42.8 ps
setup slack, shift and capture at SS      +610.4 ps               +610.4 ps
hold slack, func64 and func32 at FF       +3.7 ps                 +3.7 ps
hold slack, shift and capture at TT       +3.4 ps                 +3.4 ps
worst setup on the flow's extraction      21.7 ps                 21.7 ps
credit loop registers, flow's setup       54.4 ps                 51.4 ps
recovery registers, flow's setup          74.5 ps                 40.2 ps
power, workload at TT                     61.2 mW (estimate)      61.2 mW (estimate)
static IR drop, VDD / VSS                 1.90% / 1.63%           1.90% / 1.63% (estimate)
core insertion at SS, flow / sign-off     351.9 / 355.1 ps        352.1 / 355.2 ps
link insertion at SS, flow / sign-off     414.4 / 415.4 ps        414.4 / 415.4 ps
worst skew                                22.1 ps                 22.1 ps
link duty-cycle distortion at SS          1.50 ps (lnk64_clk)     1.50 ps (lnk64_clk)
SLVT share                                2.91%                   2.93%
longest scan chain                        1,268                   1,278
========================================= ======================= =======================

The credit loop (the per-lane ``granted``, ``load``, ``eligible`` and ``credit_avail`` registers and the arbiter)
keeps at least 51.4 ps on the flow's extraction, against 54.4 ps on release 1.1. The registers that take a
BB_SCs recovery lost 34 ps, because the frame FIFO's valid now passes one more OR gate before the marker is
decoded. They keep 40.2 ps, above the layout's worst path.
