# Crossbar output equivalence

[tasks]
eco2 release13
room_narrowed mutant

[options]
mode prove
depth 5

[engines]
smtbmc yices

[script]
release13: read_slang release13/fcp_xbar_out.sv release20/fcp_xbar_out.sv same_buffer.sv --top fcp_same_buffer
mutant: read_slang mutant/fcp_xbar_out.sv release20/fcp_xbar_out.sv same_buffer.sv --top fcp_same_buffer
prep -top fcp_same_buffer
memory_map
opt -fast

[files]
# Name every file from the repository's root, where make runs the job
formal/same_buffer.sv
release20/fcp_xbar_out.sv build/proof/same_buffer/fcp_xbar_out_release20.sv
release13: release13/fcp_xbar_out.sv build/proof/src/eco2/rtl/fcp_xbar_out.sv
mutant: mutant/fcp_xbar_out.sv build/proof/buffer/fcp_xbar_out_room.sv
