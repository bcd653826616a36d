run,date,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
cts_trees_first,2026-12-20,4_1_cts,37.4,0,-169.7,,,,placement of 07:34; estimated wires before repair; rate mux flops balanced into the link tree (cts_rate_mux.rst)
cts_rate_buffers,2026-12-20,4_1_cts,22.9,0,5.7,,,,placement of 07:34; rate mux flops buffered and skipped; 2785 hold buffers; estimated wires
route_first,2026-12-20,5_2_route,28.3,0,7.9,0,1,,placement of 07:34; fill failed on LVT rows; M4 spacing between u_next and u_free (route_first.rst)
route_fill,2026-12-20,6_1_final,36.7,0,5.6,0,1,7454.5,placement of 07:34; extracted; lnk32_clk duty-cycle distortion 5.33 ps at SS over the 5 ps limit (duty_cycle.rst)
pins_direct,2026-12-20,6_1_final,56.3,0,6.1,0,1,7655.9,placement of 08:33; link clock pins straight to the rate mux; distortion 3.81 ps at SS
signoff_be_first,2026-12-20,6_1_final,61.4,0,-37.9,0,1,7655.9,sign-off slack/electrical/clocks on pins_direct's layout: hold in shift and 52 unbuffered ports fail; clocks pass
cts_sram_at_mean,2026-12-20,4_1_cts,10.7,0,5.4,,,,placement of 08:33; SRAM clocks at the core mean: 95 hold buffers on SRAM inputs against 7 (cts_sram_clock.rst)
ports_buffered,2026-12-20,6_1_final,26.5,0,5.8,0,1,7559.1,"placement of 08:33; 413 port buffers; constraints read after parasitics; 49795 cells; sign-off slack, electrical and clocks pass (setup +35.1 ps, hold +5.7 ps; signoff_be.rst)"
eco_doctored,2026-12-20,6_2_eco,26.5,0,7.6,0,1,,copy of ports_buffered without its 4171 hold buffers: hold -159.6 ps repaired by the ECO with 3030 buffers (eco_hold.rst)
signoff_first,2026-12-20,6_1_final,33.8,0,8.5,0,1,,"final RTL (8d90318) in build/fcp; full sign-off: slack 69 of 69; netlist name clash, unrouted rate clock nets, GDS without fill (signoff_first.rst)"
gds_stream_fix,2026-12-20,6_1_final,39.5,0,5.6,0,1,7555.1,placement of 08:33 in build/be; GDS streamed with every LEF: lvs 7 of 7 (gds_flipped_cells.rst); rate buffers renamed; port buffers kept from repair; 49864 cells
signoff_final_first,2026-12-20,6_1_final,,,,0,1,7514.5,"sign-off on final_fcp before the scan_en repair: slack 69 of 69, routing 6 of 6 and lvs pass; slew on 10 scan-enable pins fails (0.351 ns against 0.32); clocks and drc stopped when the layout was rebuilt (final_layout.rst)"
final_fcp,2026-12-20,6_2_eco,39.9,0,9.3,0,1,7514.7,"placement of 09:11 in build/fcp; the hand-off layout after the scan_en slew repair: 49923 cells, 4040 hold and 407 port buffers; core 361.4 ps and link 414.7 ps insertion; ECO kept it (final_layout.rst)"
port_nets_first,2026-12-20,6_2_eco,24.4,0,8.3,0,0,7560.8,"build/fcp from the committed scripts; 50515 cells; sign-off structure and equivalence fail on 181 output port nets (port_nets.rst)"
port_nets_fixed,2026-12-20,6_2_eco,49.7,0,8.1,0,0,7558.4,"build/fcp2; 50616 cells; full sign-off passes all but ir (4.96%) and one port buffer; sign-off setup +56.3 ps, hold +7.3 ps (signoff_second.rst)"
small_sram_straps,2026-12-20,6_2_eco,49.1,0,5.2,0,0,7584.6,"build/fcp3; 50688 cells, 4865 hold buffers; small SRAMs strapped at 1.08 um; sign-off passes all but ir (VDD 3.30%, VSS 3.75%) (ir_drop.rst)"
final_release,2026-12-20,6_2_eco,48.4,0,5.1,0,0,7237.3,"build/fcp4; trees balanced in shift, hold cells allowed: 1000 hold buffers, 46906 cells; grid at 10.8 um: ir 1.90%; SIGNOFF PASS, setup +57.0 ps, hold +3.5 ps (signoff_final.rst)"
rate_switch_final,2026-12-20,6_2_eco,,,,,,,"make rate-switch on build/fcp4/6_2_eco.v: shortest link root phase 1.176 ns, longest switch 13.99 ns, bench pass; duty-cycle distortion at most 3.81 ps (rate_switch.rst)"
release_make_signoff,2026-12-20,6_2_eco,48.4,0,5.1,0,0,7237.3,"d7a7549 (v1.0), clean clone: make signoff rebuilt a DEF identical to build/fcp4; SIGNOFF PASS, 29 checks; project checks pass (release.rst)"
release_bars,2026-12-20,6_2_eco,48.4,0,5.1,0,0,7237.3,"d7a7549 (v1.0): signoff run --release on build/fcp4: SIGNOFF PASS, 29 checks (release.rst)"
cts_core_trials,2026-12-20,4_1_cts,,,,,,,"clock tree stage from the placement of build/fcp4, nine variants of test mux drive, root place and SRAM clock taps; core mean at SS on estimates 365.2 to 498.9 ps against 394.5; SRAM trunk beside the root adopted (372.0) (core_insertion.rst)"
capture_first,2026-12-20,6_2_eco,,,,,,,"signoff --only timing groups and crossings with capture on the build/fcp4 layout (so_cap0): slack 96/96, electrical 25/25; crossings failed on 17 capture crossings without an entry (capture.rst)"
sram_trunk,2026-12-20,6_2_eco,21.7,0,3.9,0,0,,"build/fcp: SRAM clock trunk, four modes; core 351.9 ps, link 414.4 ps; 1,210 hold buffers; sign-off --only (so_b1): slack 96/96 (+42.8/+3.4 ps), clocks, constrained, exceptions, sdc pass; crossings 15/16 (core_insertion.rst, hold_buffers.rst)"
modes_three,2026-12-20,6_2_eco,21.7,0,3.9,0,0,,"same placement and flow as sram_trunk with capture left out of the flow: DEF byte-identical, so capture adds no hold buffer (capture.rst)"
capture_crossings,2026-12-20,6_2_eco,,,,,,,"signoff --only crossings on build/fcp with the rate select under gated_by (so_b1x): 16/16 (capture.rst)"
shift_nearest,2026-12-20,6_2_eco,48.6,0,5.1,0,0,,"build/fcp5: scan delay cells stop at the nearest to the link tree; 1,014 hold buffers, core 353.2 ps, link 414.8 ps at SS; full sign-off stopped after slack missed hold by 6.1 ps in shift and capture at SS (link to core synchronizer); not adopted (hold_buffers.rst)"
signoff_release11,2026-12-20,6_2_eco,42.8,0,3.4,0,0,7241.6,"make signoff --record at 7db3912 on build/fcp: SIGNOFF PASS against the four-mode limits, 28 checks; project checks and check-views pass (signoff_release11.rst)"
release11_make_signoff,2026-12-21,6_2_eco,42.8,0,3.4,0,0,7241.6,"677a652, clean clone: make signoff rebuilt a DEF identical to build/fcp; SIGNOFF PASS, 29 checks, four modes; project checks pass; about 96 minutes (release.rst)"
release11_bars,2026-12-21,6_2_eco,42.8,0,3.4,0,0,7241.6,"677a652: signoff run --release on the clean clone's layout: SIGNOFF PASS, 29 checks (release.rst)"
release11_ci,2026-12-21,3_3_place_global,,,,,,,"677a652: .ci/run in a clean clone with an empty HOME, exit 0, 17 minutes (release.rst)"
eco1_read_gap_only,2026-12-21,6_3_eco1,21.7,0,4.2,,0,,"flow's extraction: first ECO layout, the read gap alone with a plain gap flop on no chain; 20 cells added; setup and hold as on release 1.1; not adopted after the ECO review (E1, E2)"
eco1_first,2026-12-21,6_3_eco1,36.3,0,3.4,,0,,"read gap and credit take, the gap's reset joined from the reset synchronizers: sign-off setup 36.3 ps (flow 19.3); whole run SIGNOFF FAIL: equiv undecided on 58 decoder registers, parasitics, power and IR on unescaped register names (signoff_eco1_first.rst)"
eco1_runs,2026-12-21,,,,,,,,"make eco-runs: adjacent_bb_scs, adjacent_first_beats and grant_race fail on the release 1.1 RTL; all four runs pass on the patched RTL (eco1_runs.rst)"
signoff_eco1,2026-12-21,6_3_eco1,42.8,0,3.4,0,0,7249.3,"make signoff --record on the ECO layout (synthesis like release 1.1, read side's not-reset, escaped names): SIGNOFF PASS, 29 checks, four modes; 44 cells added, 0 removed, 121 nets routed again; project checks pass (signoff_eco1.rst, eco1_layout.rst)"
release12_make_signoff,2026-12-21,6_3_eco1,42.8,0,3.4,0,0,7249.3,"4578095, clean clone: make signoff rebuilt release 1.1's DEF and the ECO's DEF byte for byte; SIGNOFF PASS on fcp_eco1.toml, 29 checks, four modes, record 24 of 24; project checks and eco-runs pass; 73 minutes (release.rst)"
release12_bars,2026-12-21,6_3_eco1,42.8,0,3.4,0,0,7249.3,"4578095: signoff run --release on the clean clone's ECO layout: SIGNOFF PASS, 30 checks with the lock; 36 minutes (release.rst)"
release12_ci,2026-12-21,3_3_place_global,,,,,,,"4578095: .ci/run in a clean clone with an empty HOME, ended with no error after its last step, 17 min 47 s; fcp_eco1 lock, design, bench and mutants pass (release.rst)"
capture_sim,2026-12-21,6_3_eco1,,,,,,,"make check-capture on the final netlists of release 1.2 and 1.1: 8 patterns, 93.8% of flop bits compared, 0 mismatches, about 32 s each; checks-selftest refuses a scan flop with SE tied to 1; make checks-eco1 then passed every check with capture on the ECO layout (capture_sim.rst)"
model_main,2026-12-21,,,,,,,,"make model from the repository's Makefile: protocol, pipeline and pipeline_window4 pass with the recorded states, 10 min 47 s; make model-as-written: all 18 runs fail as expected, 6 min 41 s (models.rst)"
release12_signoff11,2026-12-21,6_2_eco,42.8,0,3.4,0,0,7241.6,"4578095, clean clone: make signoff-1.1 on the rebuilt release 1.1 layout: SIGNOFF PASS on fcp.toml, 28 checks, four modes, record 24 of 24; project checks pass; 47 minutes (release.rst)"
release12_check_views,2026-12-21,6_3_eco1,,,,,,,"4578095, clean clone: make check-views on the release 1.2 views, 7 passed; make check-views-fails refused the moved pin and the longer budget (release.rst)"
packer_room_proof,2026-12-21,,,,,,,,"make prove-room: the packer's room check and the mutant of fcp_packer.sv 141 proved equal to the packer on the patched RTL by k-induction, with the STATUS rule (about 1 min); make prove-room-fails finds first beats with no cell ready on release 1.1; make prove-room-edge finds design review A1 without the rule (packer_room_proof.rst)"
ci_room_proof,2026-12-21,3_3_place_global,,,,,,,"8fd65a9: .ci/run in a clean clone with an empty HOME, with the room proof and its release 1.1 run added to make ci: exit 0, 19 min 43 s"
fcp1200_bench_first,2026-12-21,,,,,,,,"8a64d43: signoff --only lock,design,bench on release 1.2's sources at core_clk 0.83333 ns: workload fails, xbar_valid low 4 of 172 core cycles behind a stored backlog; 11 other runs and the ECO's 4 pass (fcp1200_read_ahead.rst)"
fcp1200_read_ahead,2026-12-21,,,,,,,,"2de027f: the grade's read-ahead patch (3 words, 4 beats): the locked bench passes 19 of 19 items at 833.33 ps and at 941.18 ps; coverage 96.4% / 95.4%, mutants 30 of 30 and 16 of 20 (fcp1200_read_ahead.rst)"
fcp1200_trial1,2026-12-21,6_2_eco,21.8,0,2.4,24,0,,"release 1.2's RTL, base clock tree script, no spares: every class met at placement; core tree 388 ps estimated, 373.1 ps extracted, over 350 +- 12.5; sign-off: chain 7 ends on a first synchronizer stage, scan_in[7] hold -3.4 ps at SS in shift (fcp1200_layout.rst)"
fcp1200_trial3,2026-12-21,4_1_cts,17.3,0,5.1,,,,"trial 1's placement, LVT tree buffers, aims 370 and 440 ps, trimmed root: core 367.8 ps and link 441.4 ps estimated, 600 hold buffers (fcp1200_layout.rst)"
fcp1200_layout1,2026-12-21,6_2_eco,25.9,0,5.4,3,0,,"patched RTL, grade scripts, spares at global placement: core 352.5 ps, link 428.0 ps extracted; ECO padded scan_in[7] hold; sign-off 29 checks passed, record had no row; core root buffer 27.9 um from a spare group (fcp1200_layout.rst)"
fcp1200_layout2,2026-12-21,6_2_eco,31.0,0,5.2,3,0,,"adopted: spare groups added after the clock trees (99 groups, 1,046 cells, 21.68 and 8.77 um); core 353.1 ps, link 428.2 ps extracted; 481 hold buffers; SLVT 3.15% (fcp1200_layout.rst)"
release20_attempt,2026-12-21,6_2_eco,,,,,,,"a5898d3, clean clone: make -j2 signoff ran both sign-off runs side by side with CI; out of memory, the kernel killed the grade's sign-off run; CI failed on the grade's lock run judging nothing without the locked files (release.rst)"
release20_make_signoff,2026-12-21,6_2_eco,30.4,0,4.6,3,0,7456.3,"a57d460, clean clone: make -j2 signoff rebuilt both grades; SIGNOFF PASS on fcp1200.toml and fcp_eco1.toml, 28 checks each, four modes; 44 recorded figures equal to the committed ones; project checks of both grades, eco-runs and prove-room pass; 124 minutes (release.rst, fcp1200_signoff.rst)"
release20_ci,2026-12-21,3_3_place_global,,,,,,,"a57d460: .ci/run in a clean clone with an empty HOME, beside make signoff's layouts: exit 0, 23 min 13 s; base grade's checks and the grade's lock and design, flow to global placement, equivalence, early sign-off, floorplan and spares pass (release.rst)"
release20_check_views,2026-12-21,6_2_eco,,,,,,,"a57d460, clean clone: make check-views read back the hand-off views of both grades, 7 of 7 passed for each, 9 min 19 s; the two grades' LEF abstracts are byte for byte the same (release.rst)"
release20_bars,2026-12-21,6_2_eco,30.4,0,4.6,3,0,7456.3,"a57d460: signoff run --release on fcp1200.toml on the clean clone's grade layout: SIGNOFF PASS, 30 checks with the lock (44 files) and the record (24 of 24); 51 minutes (release.rst)"
fcp1200_classes_release,2026-12-21,6_2_eco,31.0,0,,,,,"a57d460, release 2.0 clone: worst path of each class on release 1.2 final layout (before), the grade placement and its final layout, reproduced the recorded figures (fcp1200_layout.rst)"
fcp1200_check_refusals,2026-12-21,6_2_eco,,,,,,,"a57d460, release 2.0 clone: check-clocks-1200-fails, check-link-stage-fails and check-spares-fails refused every doctored copy of the grade layout (late core tree, early link tree, moved link stage cell, spare group removed from the grid and from a cone); check-flow-spares-fails refused a functional flop clock pin in CI (release.rst)"
fcp1200_review,2026-12-21,,,,,,,,"the grade plan review (G1 to G4, before layout) and the review of its scripts, patch and first placed timing (G6 to G9, before routing), each by a separate review pass; where each finding stands at release 2.0 (fcp1200_review.rst)"
ci_after_release20_a,2026-12-21,3_3_place_global,,,,,,,"6c34d43: .ci/run in a clean clone with an empty HOME: FAILED after 12 min 51 s; the sign-off command's mutants check on fcp_eco1.toml could not start its own bench script (Text file busy), an intermittent fault of the command (release.rst)"
ci_after_release20_b,2026-12-21,3_3_place_global,,,,,,,"022a902: .ci/run in a clean clone with an empty HOME on an idle machine: exit 0, 19 min 53 s (release.rst)"
eco2_runs,2026-12-21,,,,,,,,"make eco-runs: backlog_release at 6.25 and 9.00 ns and enable_at_load fail on release 1.2's RTL, enable_in_traffic passes there; all four and ECO 1's four pass on release 1.3; ECO 1's runs still fail on 1.1 and pass on 1.2 (eco2_runs.rst)"
eco2_backlog_sweep,2026-12-21,,,,,,,,"backlog_release swept 0 to 19 ns in 250 ps steps at 941.18 ps in both simulators: 19 of 77 fail on release 1.2 (6.00 to 10.50 ns), none on release 1.3 (eco2_runs.rst)"
eco2_runs_fails,2026-12-21,,,,,,,,"make eco-runs-fails: refused release 1.2's RTL as 1.1's, release 1.3's as 1.2's, and release 1.3's with a level loaded report (enable_in_traffic fails in 4 of 12 rounds) (eco2_runs.rst)"
eco2_room_proof,2026-12-21,,,,,,,,"make prove-room-eco2: the packer's room check and its mutant proved by k-induction on release 1.3 without the STATUS rule (21 s); a decided first beat reached at step 260; release 1.2's edge job passes to 300 steps on release 1.3; 67 s in all (eco2_proofs.rst)"
eco2_buffer_proof,2026-12-21,,,,,,,,"make prove-buffer: read-ahead buffer invariants proved by k-induction on release 1.3 and release 2.0 (pointers never 3), four covers reached; make prove-buffer-fails: beats_bound, pointers_in_range and pair_kept fail on their three mutants (eco2_proofs.rst)"
eco2_same_buffer_proof,2026-12-21,,,,,,,,"make prove-same-buffer: release 1.3's crossbar output equal to release 2.0's from reset by k-induction, 30 s; make prove-same-buffer-fails: same_pair_ready fails on a narrowed beat-room case (eco2_proofs.rst)"
model_eco2,2026-12-21,,,,,,,,"make model at d8f780b: protocol, pipeline and pipeline_window4 pass with the recorded states, 488 s (model_eco2.rst)"
eco2_mutants,2026-12-21,,,,,,,,"signoff run fcp_eco2.toml --only lock,design,bench,mutants: PASS, 30 of 30 and 16 of 20 caught, the four survivors of release 1.2 (tb/README.rst); a second draw (--seed 2) as a probe left 12 of 30 and 3 of 20 alive outside ECO 2's lines"
eco2_patch_by_gates,2026-12-21,,,,,,,,"first ECO 2 netlist patch comparing gates of release 1.2's and the new synthesis: 8170 changed endpoints, because the like-synthesis maps unchanged logic differently; replaced by random simulation of both (1333 endpoints) (eco2_layout.rst)"
eco2_place_room_sums,2026-12-21,6_4_eco2_placed,-481.5,,9.5,,,,"ECO 2 placed with the room check written as 3-bit sums: full-adder chains from pending to the bank enables; RTL rewritten to decode the beat room from the registered count (e14d1a1), placed WNS then +5.2 ps"
eco2_route_trial1,2026-12-21,6_4_eco2,17.4,0,2.3,,0,,"ECO 2 routed: 272 new sinks on a tree net above the leaves, core skew 77.8 ps; sign-off slack passed, electrical failed (150 pins over 0.32 ns slew) (eco2_layout.rst)"
eco2_route_trial2,2026-12-21,6_4_eco2,16.6,0,3.6,,0,,"ECO 2 routed with sibling leaves: skew 22.5 ps, but 14 kept cells moved and 21 resized by repair (review J1); start cells then locked"
eco2_route_trial3,2026-12-21,6_4_eco2,18.9,0,5.1,,0,,"ECO 2 routed, start locked: full sign-off failed frozen (except list), electrical (71 pins over slew, xbar_ready without port buffer), record; 27 checks passed"
eco2_route_trial4,2026-12-21,6_4_eco2,20.1,0,5.1,,0,,"ECO 2 routed with new-cell fanout at most 32 and inputs after their port buffers: sign-off frozen, electrical and slack passed; one clock leaf 39.52 fF after routing, over the 38.81 fF limit"
eco2_route_trial5,2026-12-21,6_4_eco2,-2.2,,5.1,,0,,"ECO 2 clock leaves at 1.2 fF a sink, overflow on new leaf buffers: skew 48.4 ps; dropped"
eco2_route_trial6,2026-12-21,6_4_eco2,-0.7,,3.7,,0,,"ECO 2 overfull leaves split in half: kept skid_data flops on lighter buffers, xbar_ready input -2.3 ps, skew 35.8 ps; dropped"
eco2_route_trial7,2026-12-21,6_4_eco2,14.9,,-2.7,,0,,"ECO 2 nearest leaf of the whole tree: skew 69.7 ps, hold -2.7 ps at FF; dropped"
eco2_route_adopted,2026-12-21,6_4_eco2,19.4,0,5.0,,0,,"35ed3c3: ECO 2 with sibling leaves at 0.8 fF a sink or more: 30 leaves, none past 38.81 fF routed, no new leaf buffer, skew 25.6 ps, bank inputs +95.2 ps, xbar_ready +38.9 ps, 3863 cells added, 1908 removed, no kept cell moved or resized (eco2_layout.rst)"
release13_signoff,2026-12-21,6_4_eco2,33.0,0,4.4,,0,,"35ed3c3 clean clone: make -j2 signoff --record 131 min, exit 1; SIGNOFF PASS fcp1200 (29 checks), SIGNOFF FAIL fcp_eco2 (28 passed, equiv failed on 1347 decoder registers against the ECO's synthesized netlist); every project check of both passed (release.rst, signoff_eco2.rst)"
ci_release13,2026-12-21,3_3_place_global,,,,,,,"35ed3c3: .ci/run in a clean clone with an empty HOME, beside the release run's layouts: exit 0, 22 min 32 s (release.rst)"
release14_trial_sources13,2026-12-22,6_2_eco,50.5,0,1.9,,0,,"release 1.3's sources through the 1,200 MHz grade's stages at 941.18 ps (build/trial14): 45651 cells at placement, core insertion 356.0 ps; the grade's flow closes the base grade (release14_layout.rst)"
release14_trial_link_path,2026-12-22,3_5_place_detail,0.0,0,,,,,"link path patch alone: 52766 cells at placement, no setup miss at the placement estimate; the paired frame FIFO adds about 1200 flops (release14_layout.rst)"
release14_first,2026-12-22,6_2_eco,46.0,0,4.2,,0,,"first layout of all repairs (busy as twins and dwell, before the interlock): met in every scene, but the link stage had swapped the busy NOR back to release 1.2's XOR, which inverts lnk_rate_busy (review K1); dropped"
release21_first,2026-12-22,6_2_eco,24.9,0,2.1,,0,,"the same at 833.33 ps: met in every scene, the same busy swap; dropped"
release_runs_final,2026-12-22,,,,,,,,"make release-runs on the adopted patches: 35 outcomes as expected, the repairs' runs failing on release 1.3's RTL and passing on 1.4's and 2.1's (repairs.rst)"
release_run_d861f4b,2026-12-22,5_1_grt,-190.6,-365.8,,,,,"d861f4b clean clone: release 1.4 stopped at global route, u_rate_mux.u_taken32 to u_req64 timed as a synchronous lnk32 to lnk64 path in func64 (release14_layout.rst)"
release_run_29bd14e,2026-12-22,6_2_eco,37.1,0,4.2,,0,,"29bd14e clean clone: both layouts and views built, frozen chain stopped on two ECO steps started together; release 2.1 sign-off hold -6.05 ps in shift and capture, coverage race in rate_switch"
release14_signoff,2026-12-22,6_2_eco,43.9,0,16.1,,0,,"bfcde94: SIGNOFF PASS fcp_release14 (29 checks, record written); 60829 cells placed; 62.5 mW; IR 2.30%; check_capture fails (signoff_release14.rst)"
release21_signoff,2026-12-22,6_2_eco,31.2,0,10.8,,0,,"bfcde94: SIGNOFF FAIL fcp1200_release21 on coverage and mutants alone (enable_in_traffic cannot aim at 833.33 ps); both pass in their own run after 9c4d3d9; core insertion 369.5 ps miss (signoff_release21.rst)"
ci_c1f6a32,2026-12-22,,,,,,,,"c1f6a32: .ci/run in a clean clone with an empty HOME failed on coverage (rate_switch rise race of the bench checker, fixed in bfcde94)"
ci_9c4d3d9,2026-12-22,3_3_place_global,,,,,,,"9c4d3d9: .ci/run in a clean clone with an empty HOME: exit 0, 11 min 19 s (release.rst)"
trial14_trim,2026-12-22,6_2_eco,18.9,0,17.6,,,,"flow of db0053e on release 1.4's placement: core mean 349.6 ps at SS on the flow's extraction (core_trim.rst)"
trial21_trim,2026-12-22,6_2_eco,28.1,0,18.1,,0,,"flow of db0053e on release 2.1's placement (flow figures): signoff --release SIGNOFF PASS (30 checks, setup +26.2 ps, hold +16.1 ps), core 350.9 ps at SS, check_link_stage passes (core_trim.rst)"
release14_signoff2,2026-12-22,6_2_eco,17.8,0,16.7,,0,,"02d7743: SIGNOFF PASS fcp_release14 (29 checks, record written) and with --release (30 checks); 60714 cells; 62.5 mW; IR 1.90%; core 350.8 ps; every project check passes (release.rst)"
release21_signoff2,2026-12-22,6_2_eco,26.2,0,16.1,,0,,"02d7743: SIGNOFF PASS fcp1200_release21 (29 checks, record written) and with --release (30 checks); 60746 cells; 70.3 mW; IR 2.14%; core 350.9 ps; every project check passes (release.rst)"
ci_02d7743,2026-12-22,3_3_place_global,,,,,,,"02d7743: .ci/run in a clean clone with an empty HOME: exit 0, 13 min 56 s (release.rst)"
release22_first,2026-12-22,6_2_eco,-3.6,-12.0,,,,,"1d18b91: flow +1.1 ps after the timing ECO; signoff --only slack: 9 endpoints from xbar_ready to the output register (forward_repairs.rst)"
release22_setup_floor,2026-12-22,6_2_eco,5.3,0,13.6,,0,10129.4,"087978e: timing ECO with a 10 ps setup floor, flow +9.5 ps; signoff --record SIGNOFF PASS (29 checks), 67851 cells, 73.3 mW, IR 2.15% (signoff_release22.rst)"
release15_record,2026-12-22,6_2_eco,29.4,0,17.3,,0,9958.6,"087978e: signoff --record SIGNOFF PASS (29 checks), 66247 cells, 64.7 mW, IR 1.91%, core 354.7 ps; every project check passes (signoff_release15.rst)"
release_b91c19a,2026-12-22,6_2_eco,,,,,0,,"b91c19a: make -j2 signoff SIGNOFF_ARGS=--release in a clean clone: SIGNOFF PASS on both (30 checks each), record 24 of 24, every project check passes (release.rst)"
ci_b91c19a,2026-12-22,3_3_place_global,,,,,,,"b91c19a: .ci/run in a clean clone with an empty HOME: exit 0, 19 min 39 s beside the release run (release.rst)"
