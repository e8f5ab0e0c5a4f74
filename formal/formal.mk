# Formal proofs

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 3600

.PHONY: proof-stamp-fields proof-stamp-fields-fails

# Mutant 99 and every reader of the stamp fields, in function mode
proof-stamp-fields:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/prove_stamp_fields.sh rtl $(FORMAL_DIR)/stamp_fields

# Bad loop comparator: a lane's error row written on every stamp beam, valid or not
$(FORMAL_DIR)/bad/error_row/loop_compare.sv: rtl/loop_compare.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^        \.enable      (~rst_n | (offset_valid & (offset_beam == 3'(b)))),$$/        .enable      (~rst_n | (offset_beam == 3'(b))),/" $< > $@
	! cmp -s $< $@

# Bad NCO bank: a beam's accumulator taking every correction beam, valid or not
$(FORMAL_DIR)/bad/accumulator/nco_bank.sv: rtl/nco_bank.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed "s/^      \.enable      (~rst_n | (correction_valid \&\& correction_beam == 3'(b))),$$/      .enable      (~rst_n | (correction_beam == 3'(b))),/" $< > $@
	! cmp -s $< $@

# Bad stamp unit: the stamp gate opened by the stamp's valid, one cycle late
$(FORMAL_DIR)/bad/late_gate/stamp_unit.sv: rtl/stamp_unit.sv
	@mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	sed 's/^    \.enable      (~rst_n | marker),$$/    .enable      (~rst_n | stamp_valid),/' $< > $@
	! cmp -s $< $@

# Run proof request $(2) on bad copy $(1): it must end without a pass, with
# verdict $(3) and a line that names lemma or assertion $(4)
define stamp_fields_must_fail
	if FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/prove_stamp_fields.sh $(FORMAL_DIR)/bad/$(1) $(FORMAL_DIR)/bad/$(1)_out $(2) \
	  > $(FORMAL_DIR)/bad/$(1).log 2>&1; then \
	  cat $(FORMAL_DIR)/bad/$(1).log; echo "proof-stamp-fields-fails: the proof passed the bad copy $(1)"; exit 1; \
	fi
	cat $(FORMAL_DIR)/bad/$(1).log
	grep -q '^proof-stamp-fields: [a-z0-9_]*: $(3)$$' $(FORMAL_DIR)/bad/$(1).log || { echo "proof-stamp-fields-fails: $(1) did not end with $(3)"; exit 1; }
	grep -q '$(4)' $(FORMAL_DIR)/bad/$(1).log || { echo "proof-stamp-fields-fails: $(1) failed, but not on $(4)"; exit 1; }
	@echo "proof-stamp-fields-fails: $(1) ended with $(3) on $(4), as it must"
endef

# Lane 0's error rows are in lemma 9. A failed induction is the
# expected end there, because a one-cycle base case cannot reach a stamp.
proof-stamp-fields-fails: $(FORMAL_DIR)/bad/error_row/loop_compare.sv $(FORMAL_DIR)/bad/accumulator/nco_bank.sv \
  $(FORMAL_DIR)/bad/late_gate/stamp_unit.sv
	$(call stamp_fields_must_fail,error_row,loop_compare:error0,UNKNOWN,g_lemma_9_)
	$(call stamp_fields_must_fail,accumulator,nco_bank,FAIL,accumulator_equal)
	$(call stamp_fields_must_fail,late_gate,stamp_mutant,FAIL,fields_equal)
