# Proofs for the mutants that the bench cannot catch
MUTANT_WORK = $(BUILD)/mutant_proofs
MUTANT_CASES = tests/cases/mutants
MUTANT_PROOF = $(PYTHON) scripts/mutant_proof.py
LINK_RTL = rtl/calypso_pkg.sv rtl/link_manager.sv rtl/sram_256x32.sv
INGRESS_RTL = rtl/calypso_pkg.sv rtl/ingress.sv
GRANT_EVENTS_RTL = rtl/calypso_pkg.sv rtl/grant_table.sv rtl/reg_file.sv rtl/reset_tree.sv rtl/sram_64x28.sv \
  rtl/metal_revision.sv rtl/models/TIEHIx1_ASAP7_75t_R.v rtl/models/TIELOx1_ASAP7_75t_R.v
FETCH_RTL = rtl/calypso_pkg.sv rtl/cell_fetch.sv

# Link responses are compared only where read_valid is high, because the response
# register also loads in cycles without a read. The fetch check below shows that the
# channels take a response only with its valid.
LINK_RESPONSES = --qualify read_next=read_valid --qualify read_last=read_valid --qualify read_bytes=read_valid

# Events are compared from cycle 4, the first in which the specification gives the
# outputs a value after rst_n falls in cycle 0.
GRANT_EVENTS = --unit grant_table --top grant_events --harness $(MUTANT_CASES)/grant_events.sv \
  --reset rst_n_request --reset-value 0 --compare-from 4

.PHONY: mutant-proofs mutant-proofs-fails mutant-proofs-open mutant-proofs-ingress mutant-proof-7 \
  fetch-responses-proof

mutant-proofs: mutant-proof-7 fetch-responses-proof

mutant-proof-7:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/mutant_7.diff $(GRANT_EVENTS) --depth 16 --induction 8 \
	  --differ grants.ev_accepted \
	  --assert '(or (= [original.grants.ev_accepted] [mutant.grants.ev_accepted]) (= ((_ extract 0 0) [original.resets.local_stage_n]) #b0))' \
	  --work $(MUTANT_WORK)/mutant_7 $(GRANT_EVENTS_RTL)

# Channel 1's fetch differs only in the phase that it compares with, which is an input here.
# The walk's cell is compared only with its request, because the walk of a scanned range
# steps on entries from the scan's list and its cell output then carries whatever response
# register the link manager holds, which nothing reads without the request.
fetch-responses-proof:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/responses_outside_valid.diff --unit fetch_responses \
	  --harness $(MUTANT_CASES)/fetch_responses.sv --depth 12 --induction 1 --qualify walk_cell=walk_req \
	  --work $(MUTANT_WORK)/fetch_responses $(FETCH_RTL)

# The proof of mutant 7 must refuse a change that counts a grant accepted in every cycle, which
# the grant events at the ports show.
mutant-proofs-fails:
	! $(MUTANT_PROOF) --patch $(MUTANT_CASES)/accepted_every_cycle.diff $(GRANT_EVENTS) --depth 16 --induction 8 \
	  --differ grants.ev_accepted \
	  --assert '(or (= [original.grants.ev_accepted] [mutant.grants.ev_accepted]) (= ((_ extract 0 0) [original.resets.local_stage_n]) #b0))' \
	  --work $(MUTANT_WORK)/mutant_7_refuses_always $(GRANT_EVENTS_RTL) > $(MUTANT_WORK)/mutant_7_refuses_always.txt
	grep "^mutant_proof: different at the ports of" $(MUTANT_WORK)/mutant_7_refuses_always.txt

# Mutant 2 changes what the link manager shows at its ports.
mutant-proofs-open:
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/mutant_2.diff --unit link_manager $(LINK_RESPONSES) --reset-once --compare-from 8 \
	  --depth 20 --expect different --work $(MUTANT_WORK)/mutant_2 $(LINK_RTL)

# Mutants 1 and 102 change what ingress shows at its ports. Since ingress checks a lowered limit
# for the words that wait at its input, the bounded search takes over a minute a step from step
# 9 on, and found neither difference in 15 minutes, so these run outside make signoff and CI.
mutant-proofs-ingress:
	@mkdir -p $(MUTANT_WORK)
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/mutant_1.diff --unit ingress --compare-from 8 --depth 24 --expect different \
	  --solver yices --timeout 3600 --work $(MUTANT_WORK)/mutant_1 $(INGRESS_RTL)
	$(MUTANT_PROOF) --patch $(MUTANT_CASES)/mutant_102.diff --unit ingress --reset-once --compare-from 8 --depth 24 \
	  --expect different --solver yices --timeout 3600 --work $(MUTANT_WORK)/mutant_102 $(INGRESS_RTL)
