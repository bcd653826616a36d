# Packer room check

[tasks]
prove release12
reach release12
release11
edge release12
loading release12
eco2 release13
eco2_reach release13
eco2_edge release13
paired release14
paired_reach release14
paired_edge release14

[options]
prove: mode prove
prove: depth 12
reach: mode bmc
reach: depth 300
release11: mode bmc
release11: depth 300
edge: mode bmc
edge: depth 300
loading: mode cover
loading: depth 24
eco2: mode prove
eco2: depth 12
eco2_reach: mode bmc
eco2_reach: depth 300
eco2_edge: mode bmc
eco2_edge: depth 300
paired: mode prove
paired: depth 12
paired_reach: mode bmc
paired_reach: depth 300
paired_edge: mode bmc
paired_edge: depth 300

[engines]
prove: smtbmc yices
reach: abc bmc3
release11: abc bmc3
edge: abc bmc3
loading: smtbmc yices
eco2: smtbmc yices
eco2_reach: abc bmc3
eco2_edge: abc bmc3
paired: smtbmc yices
paired_reach: abc bmc3
paired_edge: abc bmc3

[script]
prove: read_slang -D FCP_READ_GAP -G MITER=1 eco/fcp_pkg.sv eco/fcp_async_fifo.sv eco/fcp_packer.sv eco/fcp_free_list.sv eco/fcp_credit_mgr.sv eco/fcp_rr_arbiter.sv eco/fcp_reg_core.sv eco/fcp_regfile.sv fcp_packer_mutant.sv room_cuts.sv room_props.sv --top fcp_room_props
reach: read_slang -D FCP_READ_GAP -G REACH=1 eco/fcp_pkg.sv eco/fcp_async_fifo.sv eco/fcp_packer.sv eco/fcp_free_list.sv eco/fcp_credit_mgr.sv eco/fcp_rr_arbiter.sv eco/fcp_reg_core.sv eco/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
release11: read_slang frozen/fcp_pkg.sv frozen/fcp_async_fifo.sv frozen/fcp_packer.sv frozen/fcp_free_list.sv frozen/fcp_credit_mgr.sv frozen/fcp_rr_arbiter.sv frozen/fcp_reg_core.sv frozen/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
edge: read_slang -D FCP_READ_GAP -G STATUS_RULE=0 eco/fcp_pkg.sv eco/fcp_async_fifo.sv eco/fcp_packer.sv eco/fcp_free_list.sv eco/fcp_credit_mgr.sv eco/fcp_rr_arbiter.sv eco/fcp_reg_core.sv eco/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
loading: read_slang -D FCP_READ_GAP eco/fcp_pkg.sv eco/fcp_async_fifo.sv eco/fcp_packer.sv eco/fcp_free_list.sv eco/fcp_credit_mgr.sv eco/fcp_rr_arbiter.sv eco/fcp_reg_core.sv eco/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
eco2: read_slang -D FCP_READ_GAP -G STATUS_RULE=0 -G MITER=1 release13/fcp_pkg.sv release13/fcp_async_fifo.sv release13/fcp_packer.sv release13/fcp_free_list.sv release13/fcp_credit_mgr.sv release13/fcp_rr_arbiter.sv release13/fcp_reg_core.sv release13/fcp_regfile.sv mutant13/fcp_packer_mutant.sv room_cuts.sv room_props.sv --top fcp_room_props
eco2_reach: read_slang -D FCP_READ_GAP -G STATUS_RULE=0 -G REACH=1 release13/fcp_pkg.sv release13/fcp_async_fifo.sv release13/fcp_packer.sv release13/fcp_free_list.sv release13/fcp_credit_mgr.sv release13/fcp_rr_arbiter.sv release13/fcp_reg_core.sv release13/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
eco2_edge: read_slang -D FCP_READ_GAP -G STATUS_RULE=0 release13/fcp_pkg.sv release13/fcp_async_fifo.sv release13/fcp_packer.sv release13/fcp_free_list.sv release13/fcp_credit_mgr.sv release13/fcp_rr_arbiter.sv release13/fcp_reg_core.sv release13/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
paired: read_slang -D FCP_READ_GAP -D FCP_PAIRS -G STATUS_RULE=0 -G MITER=1 release14/fcp_pkg.sv release14/fcp_async_fifo.sv release14/fcp_packer.sv release14/fcp_free_list.sv release14/fcp_credit_mgr.sv release14/fcp_rr_arbiter.sv release14/fcp_reg_core.sv release14/fcp_regfile.sv mutant14/fcp_packer_mutant.sv room_cuts.sv room_props.sv --top fcp_room_props
paired_reach: read_slang -D FCP_READ_GAP -D FCP_PAIRS -G STATUS_RULE=0 -G REACH=1 release14/fcp_pkg.sv release14/fcp_async_fifo.sv release14/fcp_packer.sv release14/fcp_free_list.sv release14/fcp_credit_mgr.sv release14/fcp_rr_arbiter.sv release14/fcp_reg_core.sv release14/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props
paired_edge: read_slang -D FCP_READ_GAP -D FCP_PAIRS -G STATUS_RULE=0 release14/fcp_pkg.sv release14/fcp_async_fifo.sv release14/fcp_packer.sv release14/fcp_free_list.sv release14/fcp_credit_mgr.sv release14/fcp_rr_arbiter.sv release14/fcp_reg_core.sv release14/fcp_regfile.sv room_cuts.sv room_props.sv --top fcp_room_props

# Cut the frame FIFO entries, then the synchronizers and clock gates
cutpoint fcp_room_props/u_frame_fifo.storage
opt_clean
cutpoint -blackbox

# Cut the credit manager at its credit output, except where its credit is the point
~loading: cutpoint fcp_room_props/credit_avail
prep -top fcp_room_props

[files]
# Name every file from the repository's root, where make runs the job
formal/room_cuts.sv
formal/room_props.sv
frozen/ rtl/
release12: build/proof/fcp_packer_mutant.sv
release12: eco/ build/fcp_eco1/src/rtl/
release13: mutant13/fcp_packer_mutant.sv build/proof/release13/fcp_packer_mutant.sv
release13: release13/ build/proof/src/eco2/rtl/
release14: mutant14/fcp_packer_mutant.sv build/proof/release14/fcp_packer_mutant.sv
release14: release14/ build/proof/src/release14/rtl/
