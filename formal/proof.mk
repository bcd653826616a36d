# Formal proofs of the packer's room check and of the read-ahead buffer

PROOF_OUT := build/proof
PROOF_RUN := PROOF_OUT=$(PROOF_OUT) sh formal/run_proof.sh formal/room.sby
PROOF_MUTANT := $(PROOF_OUT)/fcp_packer_mutant.sv
ROOM_FAILED := failed assertion fcp_room_props.room_found
PROVED := successful proof by k-induction

# The proofs of release 1.3 and the 1,200 MHz grade patch their own copies of the sources, because CI runs them
# beside its serial part, which writes the ECOs' source folders. Each of their jobs takes well under a minute,
# so one still running after three is stopped and fails.
PROOF_SOURCE := $(PROOF_OUT)/src
RELEASE13_RTL := $(PROOF_SOURCE)/eco2/rtl
RELEASE20_RTL := $(PROOF_SOURCE)/fcp1200/rtl
RELEASE13_MUTANT := $(PROOF_OUT)/release13/fcp_packer_mutant.sv
ROOM13_RUN := PROOF_OUT=$(PROOF_OUT) PROOF_LIMIT=180 sh formal/run_proof.sh formal/room.sby

BUFFER_RUN := PROOF_OUT=$(PROOF_OUT) PROOF_LIMIT=180 sh formal/run_proof.sh formal/buffer.sby
BUFFER_MUTANTS := $(PROOF_OUT)/buffer
BUFFER_FAILED := failed assertion fcp_buffer_props

.PHONY: prove-room prove-room-fails prove-room-edge proof-mutant prove-room-eco2 proof-mutant-eco2 proof-sources \
        prove-buffer prove-buffer-fails buffer-mutants proof-sources-release14 proof-mutant-release14 \
        prove-room-release14 prove-buffer-four prove-buffer-four-fails buffer-four-mutants

# Write a packer's surviving mutant, with the cell term of room stuck at 1
define packer_mutant
	@mkdir -p $(dir $(2))
	sed -e '/^module fcp_packer #(/s/fcp_packer/fcp_packer_mutant/' \
	  -e "/assign room = /s/(spare_valid || cell_valid)/1'b1/" $(1) > $(2)
	@if [ "$$(grep -c "^module fcp_packer_mutant #(" $(2))" != 1 ] || \
	  [ "$$(grep -c "assign room = .* && 1'b1;" $(2))" != 1 ]; then \
	  echo "proof-mutant: the packer no longer has the room line that the mutant changes"; exit 1; fi
endef

# Write one mutant of the output stage and check that exactly the expected lines changed
define buffer_mutant
	@mkdir -p $(BUFFER_MUTANTS)
	sed -e $(2) $(1) > $(3)
	@changed=$$(diff $(1) $(3) | grep -c '^>' || true); \
	if [ "$$changed" != $(4) ]; then \
	  echo "buffer-mutants: $(notdir $(3)) changes $$changed lines of $(1), not $(4)"; exit 1; fi; \
	echo "buffer-mutants: wrote $(3), lines changed: $$changed"
endef

proof-mutant: eco-source
	$(call packer_mutant,$(ECO_SOURCE)/rtl/fcp_packer.sv,$(PROOF_MUTANT))

# Prove the room check, and the mutant equal to the packer, on the patched RTL by k-induction, then show that
# the same assumptions still let a first beat reach the check
prove-room: proof-mutant
	$(PROOF_RUN) prove pass "$(PROVED)"
	$(PROOF_RUN) reach fail "failed assertion fcp_room_props.decided_never"

# The same check on release 1.1, whose frame FIFO has no read gap, must find the empty cell registers
prove-room-fails: proof-mutant
	$(PROOF_RUN) release11 fail "$(ROOM_FAILED)"

# Without the STATUS rule the check fails in the first cycle after the free list has loaded, and the credit
# that this needs can be granted while the list loads
prove-room-edge: proof-mutant
	$(PROOF_RUN) edge fail "$(ROOM_FAILED)"
	$(PROOF_RUN) loading pass "reached cover statement fcp_room_props.credit_loading"

# Patch copies of release 1.2's RTL with release 1.3's and the 1,200 MHz grade's patches
proof-sources:
	python3 scripts/eco_source.py --patches $(filter %rtl.patch,$(ECO2_PATCHES)) --out $(PROOF_SOURCE)/eco2 --copy rtl
	python3 scripts/eco_source.py --patches $(filter %rtl.patch,$(GRADE_PATCHES)) --out $(PROOF_SOURCE)/fcp1200 \
	  --copy rtl

proof-mutant-eco2: proof-sources
	$(call packer_mutant,$(RELEASE13_RTL)/fcp_packer.sv,$(RELEASE13_MUTANT))

# Prove the room check and the mutant on release 1.3 without the STATUS rule, show a first beat still reaching
# the check, and run release 1.2's edge case on it, which must now pass
prove-room-eco2: proof-mutant-eco2
	$(ROOM13_RUN) eco2 pass "$(PROVED)"
	$(ROOM13_RUN) eco2_reach fail "failed assertion fcp_room_props.decided_never"
	$(ROOM13_RUN) eco2_edge pass "engine_0 (abc bmc3) returned PASS"

# Patch a copy of the sources of releases 1.4 and 2.1, whose frame FIFO words hold two entries each
RELEASE14_RTL := $(PROOF_SOURCE)/release14/rtl
RELEASE14_MUTANT := $(PROOF_OUT)/release14/fcp_packer_mutant.sv

proof-sources-release14:
	python3 scripts/eco_source.py --patches $(filter %rtl.patch,$(RELEASE_PATCHES)) --out $(PROOF_SOURCE)/release14 \
	  --copy rtl

proof-mutant-release14: proof-sources-release14
	$(call packer_mutant,$(RELEASE14_RTL)/fcp_packer.sv,$(RELEASE14_MUTANT))

# Prove the room check and the mutant on releases 1.4 and 2.1 without the STATUS rule, show a first beat still
# reaching the check, and pass release 1.2's edge case
prove-room-release14: proof-mutant-release14
	$(ROOM13_RUN) paired pass "$(PROVED)"
	$(ROOM13_RUN) paired_reach fail "failed assertion fcp_room_props.decided_never"
	$(ROOM13_RUN) paired_edge pass "engine_0 (abc bmc3) returned PASS"

# Prove the read-ahead buffer's invariants on release 1.3 and on the 1,200 MHz grade, and reach a full buffer
prove-buffer: proof-sources
	$(BUFFER_RUN) eco2 pass "$(PROVED)"
	$(BUFFER_RUN) fcp1200 pass "$(PROVED)"
	$(BUFFER_RUN) eco2_cover pass "reached cover statement fcp_buffer_props.four_beats"
	$(BUFFER_RUN) fcp1200_cover pass "reached cover statement fcp_buffer_props.four_beats"

# The mutants raise the four-beat limit to five on release 1.3, remove the read pointer's wrap on the grade, and
# let a read into a pair whose captured word cannot leave on release 1.3
BEATS_RAISED := "s/<= 3'd4/<= 3'd5/"
WRAP_REMOVED := "s/ahead_read <= ahead_read == 2'd2 ? 2'd0 : ahead_read + 2'd1;/ahead_read <= ahead_read + 2'd1;/"
PAIR_LOOSENED := "s/(!capturing\[pair\] || (!stays\[1 - pair\] && capture_fits))/1'b1/"

buffer-mutants: proof-sources
	$(call buffer_mutant,$(RELEASE13_RTL)/fcp_xbar_out.sv,$(BEATS_RAISED),$(BUFFER_MUTANTS)/fcp_xbar_out_beats.sv,1)
	$(call buffer_mutant,$(RELEASE20_RTL)/fcp_xbar_out.sv,$(WRAP_REMOVED),$(BUFFER_MUTANTS)/fcp_xbar_out_wrap.sv,1)
	$(call buffer_mutant,$(RELEASE13_RTL)/fcp_xbar_out.sv,$(PAIR_LOOSENED),$(BUFFER_MUTANTS)/fcp_xbar_out_pair.sv,1)

# The same jobs on the three mutants must each fail on the invariant that the mutant breaks
prove-buffer-fails: buffer-mutants
	$(BUFFER_RUN) beats_raised fail "$(BUFFER_FAILED).beats_bound"
	$(BUFFER_RUN) wrap_removed fail "$(BUFFER_FAILED).pointers_in_range"
	$(BUFFER_RUN) pair_loosened fail "pair_kept"

# Prove the invariants of the buffer of four words and four beats of releases 1.4 and 2.1, with the bound of
# twelve beats in the output stage, and reach four words held
prove-buffer-four: proof-sources-release14
	$(BUFFER_RUN) four pass "$(PROVED)"
	$(BUFFER_RUN) four_cover pass "reached cover statement fcp_buffer_props.full_words"

# Its mutants raise the four-beat limit to five, let a read into a pair whose captured word cannot leave, and
# never write the fourth entry
FOUR_ENTRY_LOST := "s/if (move \&\& ahead_write == 2'd3) begin/if (1'b0) begin/"

buffer-four-mutants: proof-sources-release14
	$(call buffer_mutant,$(RELEASE14_RTL)/fcp_xbar_out.sv,$(BEATS_RAISED),$(BUFFER_MUTANTS)/fcp_xbar_out_four_beats.sv,1)
	$(call buffer_mutant,$(RELEASE14_RTL)/fcp_xbar_out.sv,$(PAIR_LOOSENED),$(BUFFER_MUTANTS)/fcp_xbar_out_four_pair.sv,1)
	$(call buffer_mutant,$(RELEASE14_RTL)/fcp_xbar_out.sv,$(FOUR_ENTRY_LOST),$(BUFFER_MUTANTS)/fcp_xbar_out_four_entry.sv,1)

prove-buffer-four-fails: buffer-four-mutants
	$(BUFFER_RUN) four_beats_raised fail "$(BUFFER_FAILED).beats_bound"
	$(BUFFER_RUN) four_pair_loosened fail "pair_kept"
	$(BUFFER_RUN) four_entry_lost fail "$(BUFFER_FAILED).beats_stored"

# Release 1.3's output stage against release 2.0's, which is renamed so that both fit in one design
SAME_BUFFER := $(PROOF_OUT)/same_buffer
RELEASE20_RENAMED := $(SAME_BUFFER)/fcp_xbar_out_release20.sv
SAME_BUFFER_RUN := PROOF_OUT=$(PROOF_OUT) PROOF_LIMIT=180 sh formal/run_proof.sh formal/same_buffer.sby
ROOM_NARROWED := "s/3'b110:  both_fit = beats_room\[4\];/3'b110:  both_fit = beats_room[3];/"

.PHONY: same-buffer-sources prove-same-buffer prove-same-buffer-fails

# Rename release 2.0's module in a copy and check that only its module line changed
same-buffer-sources: proof-sources
	@mkdir -p $(SAME_BUFFER)
	sed -e 's/^module fcp_xbar_out /module fcp_xbar_out_release20 /' $(RELEASE20_RTL)/fcp_xbar_out.sv \
	  > $(RELEASE20_RENAMED)
	@changed=$$(diff $(RELEASE20_RTL)/fcp_xbar_out.sv $(RELEASE20_RENAMED) | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then \
	  echo "same-buffer-sources: renaming release 2.0's output stage changed $$changed lines, not 1"; exit 1; fi; \
	echo "same-buffer-sources: wrote $(RELEASE20_RENAMED)"

# Prove every output and register of the two releases equal after reset by k-induction
prove-same-buffer: same-buffer-sources
	$(SAME_BUFFER_RUN) eco2 pass "$(PROVED)"

# The mutant needs one beat less room for a two-beat word moving beside a two-beat capture
prove-same-buffer-fails: same-buffer-sources
	$(call buffer_mutant,$(RELEASE13_RTL)/fcp_xbar_out.sv,$(ROOM_NARROWED),$(BUFFER_MUTANTS)/fcp_xbar_out_room.sv,1)
	$(SAME_BUFFER_RUN) room_narrowed fail "failed assertion fcp_same_buffer.same_pair_ready"
