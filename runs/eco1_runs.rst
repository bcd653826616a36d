ECO 1 runs on the release 1.1 RTL
=================================

Design-review finding P7 and three mutant survivors of release 1.1 rested on frame FIFO entries reaching the core
at most once in two core cycles, which only ideal synchronizers give. The four runs of ``eco/tb.patch`` bring the
entries in adjacent core cycles from the ports, with ``core_clk`` slower than half the link period, and one of
them times a grant into the cycle of the packer's credit check at the specification's clocks (see the testbench
page). ``make eco-runs`` ran them through the sign-off command's bench check, once on the release 1.1 RTL with
the patched testbench and once on the patched RTL. The run took 3 minutes, on the machine's 15 cores shared with
a sign-off run.

================================================ ============= =============
Run                                              Release 1.1   Release 1.2
================================================ ============= =============
``+test=adjacent_bb_scs +core_ps=1250``          fail          pass
``+test=adjacent_link_reset +core_ps=1250``      pass          pass
``+test=adjacent_first_beats +core_ps=2500``     fail          pass
``+test=grant_race``                             fail          pass
================================================ ============= =============

Failures on release 1.1
-----------------------

``adjacent_bb_scs`` fails in the two rounds (13 and 14 of 16) that put the BB_SCs marker and the next first beat
in adjacent core cycles. The recovery reaches ``credit_avail`` a cycle after the packer has judged the frame, so
the frame sent without credit is stored (P7)::

  ERROR at 6290.900 ns: round 13: the frame sent without credit was stored, not dropped as uncredited
  ERROR at 6330.900 ns: round 13: lane 5 LANE_STAT granted 0 held 2, expected granted 0 held 1
  ERROR at 6342.800 ns: lane 5: frame 246 delivered but not expected (expected holds 0, head frame -1)
  ERROR at 6650.900 ns: round 14: the frame sent without credit was stored, not dropped as uncredited

``adjacent_first_beats`` found a further fault (P8). With first beats two core cycles apart over a burst, a
first beat finds neither the packer's spare cell nor the free-list output, and a credited frame is dropped in
``DROP_NO_BUFFER`` with the pool nearly empty::

  ERROR at 5106.132 ns: traffic did not drain: 0 frames to send, 1 frames not delivered
  ERROR at 5106.132 ns: lane 1: frame 50 (entry 16, 7 words, driven 7) never delivered
  ERROR at 5170.900 ns: round 2: 1 credited frames dropped for lack of cells with the pool nearly empty

``grant_race`` shows review finding E2 at the specification's clocks. The frame without credit is dropped, but
takes the credit that was granted in the cycle of its check, so ``granted`` falls back to 0 and the lane is
granted again. The partner then holds two credits on a lane whose allotment is 1, and 16 over all lanes
against a pool of 15::

  ERROR at 4069.460 ns: VC_RDY lane 5: lane 5 partner credit 2 + frames not delivered 0 exceeds allotment 1 (limit 1, slack 0)
  ERROR at 4069.460 ns: VC_RDY lane 5: 16 credits outstanding over all lanes (slack 0)
  ERROR at 4335.384 ns: round 5: partner holds 2 credits on lane 5 after 2 VC_RDYs, allotment 1
  ERROR at 4370.900 ns: round 5, after the release: lane 5 LANE_STAT granted 1 held 0, expected granted 2 held 0

``adjacent_link_reset`` passes on release 1.1, because a Link Reset marker clears the lane's credit at the
edge after it is read, one cycle earlier than a BB_SCs recovery.

With the read gap alone, before the credit take was changed, ``grant_race`` failed with the same eight errors in
rounds 5 and 12, and the three other runs passed. That intermediate RTL was not kept.

Fix
---

The ECO makes the frame FIFO show empty in the core cycle after each read (``rd_gap``), so that entries reach the
core at most once in two core cycles, and makes the credit manager take the credit that the packer saw
(``avail_seen``). Both are described in the specification under Frame FIFO read gap. The states that the three
survivors need were counted once on release 1.1 by a probe that instantiates the testbench and reads inside the
block. The probe was an analysis aid and is not kept.

============================================================ ========================== =====
State (release 1.1, probe counts)                            Run                        Count
============================================================ ========================== =====
BB_SCs marker then first beat in adjacent cycles             ``adjacent_bb_scs``        2
Frame stored on lane 5 with no credit taken (survivor at     ``adjacent_bb_scs``        2
``fcp_credit_mgr.sv`` line 169)
First beat with neither the spare cell nor the free-list     ``adjacent_first_beats``   4
output valid (survivor at ``fcp_packer.sv`` line 141)
Grant in the cycle of such a store (survivor at              none                       0
``fcp_credit_mgr.sv`` line 354)
============================================================ ========================== =====

The state of the survivor at line 354 was not reached. On release 1.2 a frame is stored only when its credit is
taken, and first beats are at least four core cycles apart, so none of the three states can occur there.
