# Formal proofs for the mutants that the benches leave alive
#   make -f tests/equivalence/equivalence.mk equivalence       every proof, each must pass
#   make -f tests/equivalence/equivalence.mk equivalence-bad   two proofs that must fail

EQUIVALENCE_DIR ?= build/equivalence
PROVE           := EQUIVALENCE_DIR=$(EQUIVALENCE_DIR) tests/equivalence/prove.sh

# proof name and the environment that it runs in
PROOFS := seed_columns:clu_seed_finder_env \
          wedge_14:clu_assign_env \
          wedge_22:clu_assign_env \
          wedge_91:clu_assign_env \
          wedge_102:clu_seed_finder_env \
          top_21:clu_iso_env \
          top_93_list:clu_seed_finder_env \
          top_93_assign:clu_assign_env

.PHONY: equivalence equivalence-bad

equivalence: $(foreach proof,$(PROOFS),$(EQUIVALENCE_DIR)/$(word 1,$(subst :, ,$(proof))).pass)
	@for proof in $(PROOFS); do echo "$${proof%%:*}: PASS"; done

# each proof writes its stamp only when it passes
define proof_rule
$(EQUIVALENCE_DIR)/$(1).pass: tests/equivalence/properties/$(1).patch tests/equivalence/$(2).sv \
    tests/equivalence/prove.sh tests/equivalence/prepare.py tests/equivalence/boxes.v $(wildcard rtl/*.sv)
	$(PROVE) $(1) tests/equivalence/properties/$(1).patch $(2)
	touch $$@
endef
$(foreach proof,$(PROOFS),$(eval $(call proof_rule,$(word 1,$(subst :, ,$(proof))),$(word 2,$(subst :, ,$(proof))))))

# Proofs that must end with a counterexample. The mutant with bit 8 of seed
# 11's column centre stuck at 0 is not equivalent, because seeds in columns
# 16 to 23 set that bit. A list entry 8 that is also stale in an event of
# nine seeds reaches seed 8's distance unit.
BAD_PROOFS := wedge_22_bit8:clu_assign_env \
              top_93_assign_count9:clu_assign_env

equivalence-bad:
	@for proof in $(BAD_PROOFS); do \
	  name=$${proof%%:*}; \
	  if $(PROVE) $$name tests/equivalence/properties/$$name.patch $${proof#*:}; then \
	    echo "not caught: $$name"; exit 1; \
	  fi; \
	  grep -q "^Output .* was asserted" $(EQUIVALENCE_DIR)/$$name/proof.log \
	    || { echo "$$name failed without a counterexample"; exit 1; }; \
	  echo "caught: $$name"; \
	done
