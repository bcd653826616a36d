Scan capture and the rate mux of releases 1.4 and 2.1
=====================================================

The capture check failed on the final netlists of both releases. In every one of the eight patterns the eight
rate mux registers off the chains were unknown before the capture, and ``u_decoder.u_rate_sync.u_stage0``
captured an unknown in chain 4. Lines of the release 1.4 run, and the netlist's register read before capture 0
(the eight rate mux registers first, then the 28 of the reset synchronizers)::

    FAIL pattern 0: 8 registers off the chains not settled, such as u_rate_mux.u_dwell32, u_rate_mux.u_dwell64, u_rate_mux.u_en32, u_rate_mux.u_en64
    FAIL pattern 0 chain 4: 1651 flops, 1651 compared (188 changed by the capture), 0 unknown, 1 mismatches: u_decoder.u_rate_sync.u_stage0 (netlist x, reference 1)
  check_capture: capture_ok=0, 8 patterns, 80848 of 85248 flop bits compared (94.8%, 10743 changed by the capture), 4400 unknown, 8 mismatches, written to build/fcp_release14/checks/capture.txt
  OFFCHAIN 0 xxxxxxxx0101010101010101010101010101

Cause
-----

The netlist testbench keeps both link clocks running from the start, and it started from an unknown state with
the resets already released. Release 1.2's rate mux came out of that start, because a known ``lnk_rate_sel`` drives
one request NOR to a known 0, and the enable behind it then settles the other. Releases 1.4 and 2.1 add the twins
(``u_taken64``, ``u_taken32``) and the dwell registers (``u_dwell64``, ``u_dwell32``), which have no reset. Each
request now also passes through a twin of the other clock (``u_clear64``, ``u_clear32``) and is held by its own
enable AND the inverted dwell output (``u_keep64``, ``u_keep32``). In four-state simulation an unknown enable
ANDed with its own unknown delayed inverse stays unknown, so the eight registers never settled, and ``en32``
carried the unknown into the link domain's synchronizer. The part is brought up with its power-on reset, which
holds the mux at ``lnk64_clk`` while the link clocks fill the twins and dwell registers with known values.

Fix
---

The netlist testbench (``scripts/sim/fcp_capture_tb.sv``) now follows steps 1 to 3 of the power-on order in the
integration notes before the first shift. The functional clocks run, ``test_mode`` and ``scan_en`` are 0, the
first pattern's inputs are applied, and all three reset pins are low for 100 ns. After the release it enters
shift mode while ``scan_clk`` is low. The settled states that the reference loads for the eight rate mux
registers were already right for both values of ``lnk_rate_sel``. The netlist read before every capture now
agrees with them, after the switch to 32GFC at pattern 1 and the switch back at pattern 6.

The unknown bits were counted without a check of their cause. The reference now captures every pattern three
times, with the SRAM read data unknown, all 0 and all 1. A chain flop is left uncompared only when it is unknown
in the first capture and known in the other two, and the check fails on any other unknown flop of the reference.

Results
-------

The commands were those of ``make checks-release14`` and ``make checks-release21`` for the capture check alone,
on copies of each release's ``6_2_eco.v``, ``1_synth.v`` and ``scan_chains.txt``:

.. code-block:: text

   python3 scripts/check_capture.py --netlist build/fcp_release14/6_2_eco.v --reference build/fcp_release14/1_synth.v \
     --chains build/fcp_release14/scan_chains.txt --figures build/fcp_release14/checks/capture.txt \
     --work build/checks/fcp_release14/capture

================================ =================== =================== =================== ===================
Figure                           1.4 before          1.4 after           2.1 before          2.1 after
================================ =================== =================== =================== ===================
flop bits compared               80,848 of 85,248    80,848 of 85,248    80,848 of 85,248    80,848 of 85,248
changed by the capture           10,743              10,743              11,777              11,777
unknown in the reference         4,400               4,400               4,400               4,400
unknown from SRAM data alone     not checked         4,400               not checked         4,400
mismatches                       8                   0                   8                   0
registers off the chains settled 28 of 36            36 of 36            28 of 36            36 of 36
result                           FAIL                PASS                FAIL                PASS
================================ =================== =================== =================== ===================

Each run took 11 to 18 s. The check passed on release 1.2's ``6_3_eco1.v`` as well, with the figures of its
first record (66,688 of 71,096 bits compared, 4,408 unknown, all from the SRAM read data, 0 mismatches).

Bad inputs
----------

``make check-capture-fails-release14`` and ``make check-capture-fails-release21`` run
``make check-capture-fails`` on each release's netlists. ``make checks-selftest`` calls the same target in place
of its own capture case, and was not run here. Each of the three bad inputs was refused on both releases (39 s
and 53 s in all):

- SE of ``u_datapath.u_packer.ev_abort`` tied to 1 in the final netlist: a mismatch on that flop.
- ``u_rate_mux.u_keep32`` B tied to 1 in the final netlist, so that the mux cannot leave 32GFC once there. The
  eight registers are not settled at patterns 6 and 7, and ``u_decoder.u_rate_sync.u_stage0`` mismatches.
- D of ``u_datapath.u_packer.ev_abort`` tied to an unknown in the reference:
  ``FAIL pattern 0: 1 chain flops of the reference stay unknown with the SRAM read data known``.

What is not checked
-------------------

- The check resets the part once, at the start. A start without reset, in which the twins and dwell registers
  come up in any state, is not simulated, because the simulator cannot resolve it.
- Only the rate changes between patterns are exercised (to 32GFC at pattern 1, back at pattern 6). The
  ``lnk_rate_busy`` output is not observed.
- The paths from the SRAMs into the 546 to 554 flops per pattern that take their read data are still not
  compared, and the other limits of the first capture record (no delays, random patterns with no fault model,
  one capture pulse, shared cell models) still apply.
