# Read-ahead buffer invariants

[tasks]
eco2 prove release13
fcp1200 prove release20
four prove release14
eco2_cover cover release13
fcp1200_cover cover release20
four_cover cover release14
beats_raised bmc
wrap_removed bmc
pair_loosened bmc
four_beats_raised bmc
four_pair_loosened bmc
four_entry_lost bmc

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
release14: read_slang -D HELD_WORDS release14/fcp_xbar_out.sv buffer_props.sv --top fcp_buffer_props -G ENTRIES=4 -G BEATS=4
four_beats_raised: read_slang -D HELD_WORDS mutant/fcp_xbar_out_four_beats.sv buffer_props.sv --top fcp_buffer_props -G ENTRIES=4 -G BEATS=4
four_pair_loosened: read_slang -D HELD_WORDS mutant/fcp_xbar_out_four_pair.sv buffer_props.sv --top fcp_buffer_props -G ENTRIES=4 -G BEATS=4
four_entry_lost: read_slang -D HELD_WORDS mutant/fcp_xbar_out_four_entry.sv buffer_props.sv --top fcp_buffer_props -G ENTRIES=4 -G BEATS=4
prep -top fcp_buffer_props

[files]
# Name every file from the repository's root, where make runs the job
formal/buffer_props.sv
release13: release13/fcp_xbar_out.sv build/proof/src/eco2/rtl/fcp_xbar_out.sv
release20: release20/fcp_xbar_out.sv build/proof/src/fcp1200/rtl/fcp_xbar_out.sv
beats_raised: mutant/fcp_xbar_out_beats.sv build/proof/buffer/fcp_xbar_out_beats.sv
wrap_removed: mutant/fcp_xbar_out_wrap.sv build/proof/buffer/fcp_xbar_out_wrap.sv
pair_loosened: mutant/fcp_xbar_out_pair.sv build/proof/buffer/fcp_xbar_out_pair.sv
release14: release14/fcp_xbar_out.sv build/proof/src/release14/rtl/fcp_xbar_out.sv
four_beats_raised: mutant/fcp_xbar_out_four_beats.sv build/proof/buffer/fcp_xbar_out_four_beats.sv
four_pair_loosened: mutant/fcp_xbar_out_four_pair.sv build/proof/buffer/fcp_xbar_out_four_pair.sv
four_entry_lost: mutant/fcp_xbar_out_four_entry.sv build/proof/buffer/fcp_xbar_out_four_entry.sv
