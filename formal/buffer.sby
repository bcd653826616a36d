# Read-ahead buffer invariants

[tasks]
eco2 prove release13
fcp1200 prove release20
eco2_cover cover release13
fcp1200_cover cover release20
beats_raised bmc
wrap_removed bmc
pair_loosened bmc

[options]
prove: mode prove
prove: depth 6
cover: mode cover
cover: depth 16
bmc: mode bmc
bmc: depth 16

[engines]
smtbmc yices

[script]
release13: read_slang release13/fcp_xbar_out.sv buffer_props.sv --top fcp_buffer_props
release20: read_slang release20/fcp_xbar_out.sv buffer_props.sv --top fcp_buffer_props
beats_raised: read_slang mutant/fcp_xbar_out_beats.sv buffer_props.sv --top fcp_buffer_props
wrap_removed: read_slang mutant/fcp_xbar_out_wrap.sv buffer_props.sv --top fcp_buffer_props
pair_loosened: read_slang mutant/fcp_xbar_out_pair.sv buffer_props.sv --top fcp_buffer_props
prep -top fcp_buffer_props

[files]
# Name every file from the repository's root, where make runs the job
formal/buffer_props.sv
release13: release13/fcp_xbar_out.sv build/proof/src/eco2/rtl/fcp_xbar_out.sv
release20: release20/fcp_xbar_out.sv build/proof/src/fcp1200/rtl/fcp_xbar_out.sv
beats_raised: mutant/fcp_xbar_out_beats.sv build/proof/buffer/fcp_xbar_out_beats.sv
wrap_removed: mutant/fcp_xbar_out_wrap.sv build/proof/buffer/fcp_xbar_out_wrap.sv
pair_loosened: mutant/fcp_xbar_out_pair.sv build/proof/buffer/fcp_xbar_out_pair.sv
