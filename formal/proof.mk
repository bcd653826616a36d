# Formal proof of the packer's room check

PROOF_OUT := build/proof
PROOF_RUN := PROOF_OUT=$(PROOF_OUT) sh formal/run_proof.sh formal/room.sby
PROOF_MUTANT := $(PROOF_OUT)/fcp_packer_mutant.sv
ROOM_FAILED := failed assertion fcp_room_props.room_found

.PHONY: prove-room prove-room-fails prove-room-edge proof-mutant

# Write the surviving mutant of the patched packer, with the cell term of room stuck at 1
proof-mutant: eco-source
	@mkdir -p $(PROOF_OUT)
	sed -e '/^module fcp_packer #(/s/fcp_packer/fcp_packer_mutant/' \
	  -e "/assign room = /s/(spare_valid || cell_valid)/1'b1/" $(ECO_SOURCE)/rtl/fcp_packer.sv > $(PROOF_MUTANT)
	@if [ "$$(grep -c "^module fcp_packer_mutant #(" $(PROOF_MUTANT))" != 1 ] || \
	  [ "$$(grep -c "assign room = .* && 1'b1;" $(PROOF_MUTANT))" != 1 ]; then \
	  echo "proof-mutant: the packer no longer has the room line that the mutant changes"; exit 1; fi

# Prove the room check, and the mutant equal to the packer, on the patched RTL by k-induction, then show that
# the same assumptions still let a first beat reach the check
prove-room: proof-mutant
	$(PROOF_RUN) prove pass "successful proof by k-induction"
	$(PROOF_RUN) reach fail "failed assertion fcp_room_props.decided_never"

# The same check on release 1.1, whose frame FIFO has no read gap, must find the empty cell registers
prove-room-fails: proof-mutant
	$(PROOF_RUN) release11 fail "$(ROOM_FAILED)"

# Without the STATUS rule the check fails in the first cycle after the free list has loaded, and the credit
# that this needs can be granted while the list loads
prove-room-edge: proof-mutant
	$(PROOF_RUN) edge fail "$(ROOM_FAILED)"
	$(PROOF_RUN) loading pass "reached cover statement fcp_room_props.credit_loading"
