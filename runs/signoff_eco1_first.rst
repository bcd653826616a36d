First sign-off run of the ECO
=============================

The first whole run of ``signoff/fcp_eco1.toml`` was ``make signoff SIGNOFF_ARGS=--record`` on the files of commit
``a33529c``, with the ECO layout of that commit in ``build/fcp_eco1``. It took 46
minutes from the ECO's GDS to the end of the project's checks. The timing of all four modes at SS, TT and FF,
the frozen table, the goals, placement, routing, DRC, LVS, the bench, coverage, mutants and gate simulation
passed, and so did every project check on the ECO layout (scan shift through all eight chains, four-state
reset, SLVT share, chains, the rate switch on the ECO netlist and the clock targets). Four checks failed.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 389 s
   PASS  slack        96 of 96 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1866 s
   PASS  rtl          7 of 7 items passed, 2414 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  parasitics   0 of 3 items passed, 975 s
           fail SS: 60 of 48846 loaded nets have no or partial parasitics (unrouted or open?): _08554_, _08555_, ...
   ERROR equiv        5 of 6 items passed, 1650 s
           error registers: 58 of 8919 registers' next states are undecided: u_decoder.crc[0], u_decoder.crc[10], ...
   ERROR power        0 of 1 items passed, 1848 s
           error run: the parasitics do not fit the layout (net u_credit_mgr.avail_seen\[6\]$_DFF_P_ not found)
   ERROR ir           0 of 1 items passed, 1848 s
   SIGNOFF FAIL fcp_eco1 (not signed off): 25 passed; failed: equiv, power, ir, parasitics

Names of the new registers
--------------------------

The database keeps a flattened register's brackets escaped (``credit_avail\[0\]``), and the patch created the 15
``avail_seen`` registers with plain brackets. The DEF then named their pins ``avail_seen[0]``, which a reader
takes for bit 0 of a bus, so the extraction could not join those pins to their nets. The 60 nets with partial
parasitics are the ones that touch those registers, and power and IR drop stopped on the same name. The patch
script now escapes the brackets of every name it writes.

Equivalence with the resynthesized netlist
------------------------------------------

The check proves the layout's netlist equal to ``files.synth``, the patched RTL synthesized afresh. Flat
synthesis of the patched text mapped logic that the patch does not touch differently from release 1.1 (the
fan-in of ``u_decoder.crc[0]`` came out with 543 cells against 534), while the ECO layout keeps release 1.1's
gates there. The prover could not show the two CRC and slot structures equal within its ten minutes. The ECO's
synthesis now builds each operator as the frozen release's synthesis built it, from the record of a reference
run of the frozen RTL that must reproduce the frozen netlist byte for byte. With that netlist the same check
passed in 233 s on this layout (``--only equiv``), and in 388 s on the layout that followed.

Read side's reset
-----------------

The run also showed, in ``make eco1-loop`` (setup at SS on the flow's extraction), that the worst path of the
layout had fallen from 21.7 ps to 19.3 ps. It ran from the core reset synchronizer through the frame FIFO's new OR
gate into ``u_credit_mgr.recover_lost``. The patch's NAND of the two reset synchronizers' outputs had put a far
load on those weak flip-flops, which slowed the reset's first buffer by 20 ps. The gap is now ANDed with the
read side's not-reset from the net that already gates each pointer bit into the compare, and the worst path is
21.7 ps again, as on release 1.1.

==================================== ============== ==================== ====================
Figure (flow's extraction, SS)       Release 1.1    First ECO layout     ECO layout adopted
==================================== ============== ==================== ====================
Worst setup, func64                  21.7 ps        19.3 ps              21.7 ps
Recovery registers (worst setup)     74.5 ps        19.3 ps              see ``runs/eco1_layout.rst``
Credit loop registers (worst setup)  54.4 ps        51.5 ps              see ``runs/eco1_layout.rst``
Worst hold, func64 FF                4.2 ps         4.2 ps               4.2 ps
==================================== ============== ==================== ====================

The record check wrote its figures for this run, and they were discarded with the layout.
