# Formal proofs, run outside CI with `make proofs`
#
# Each proof has two tasks. The design task must end in a proof by k-induction.
# The faulty task runs the same proof on a copy with one change, which must give
# a counterexample on the named file's assertion.

SBY ?= sby
FORMAL_TIMEOUT ?= 1800

# The .sby files read the patched copies from here
FORMAL_BUILD := build/formal

PROOFS := bufctl_hint_queue bufsub_lslot_miter ingress_wait_head

bufctl_hint_queue.faulty := ingress_hint2_twice
bufctl_hint_queue.expect := slice_bufctl.sv

bufsub_lslot_miter.design := bufsub_lslot_mutant
bufsub_lslot_miter.faulty := bufsub_lslot_faulty
bufsub_lslot_miter.expect := bufsub_lslot_miter.sv

ingress_wait_head.faulty := tbu_ingress_wait_any
ingress_wait_head.expect := ingress_wait_head.sv

FORMAL_RTL := $(wildcard rtl/*.sv)

.PHONY: proofs
proofs: $(PROOFS:%=$(FORMAL_BUILD)/%_design.log) $(PROOFS:%=$(FORMAL_BUILD)/%_faulty.log)
	@grep -H "DONE" $^

# Copies of RTL files, each patched from the file that its patch names
$(FORMAL_BUILD)/src/%.sv: formal/patches/%.patch $(FORMAL_RTL)
	@mkdir -p $(@D)
	patch -s -o - $$(sed -n '1s/^--- //p' $<) $< > $@.part
	mv $@.part $@

$(foreach proof,$(PROOFS), \
  $(eval $(FORMAL_BUILD)/$(proof)_design.log: $($(proof).design:%=$(FORMAL_BUILD)/src/%.sv)) \
  $(eval $(FORMAL_BUILD)/$(proof)_faulty.log: $($(proof).faulty:%=$(FORMAL_BUILD)/src/%.sv)))

$(FORMAL_BUILD)/%_design.log: formal/%.sby formal/%.sv $(FORMAL_RTL)
	@mkdir -p $(@D)
	timeout $(FORMAL_TIMEOUT) $(SBY) -f --prefix $(FORMAL_BUILD)/$* $< design > $@.part 2>&1 \
	  || { tail -n 30 $@.part; exit 1; }
	grep -q "^PASS" $(FORMAL_BUILD)/$*_design/status
	mv $@.part $@

# sby exits 2 on a counterexample, and otherwise with another code
$(FORMAL_BUILD)/%_faulty.log: formal/%.sby formal/%.sv $(FORMAL_RTL)
	@mkdir -p $(@D)
	timeout $(FORMAL_TIMEOUT) $(SBY) -f --prefix $(FORMAL_BUILD)/$* $< faulty > $@.part 2>&1; \
	  test $$? -eq 2 || { tail -n 30 $@.part; echo "$*: faulty copy not rejected"; exit 1; }
	grep -q "^FAIL" $(FORMAL_BUILD)/$*_faulty/status
	grep -q "failed assertion .* at $($*.expect):" $@.part
	mv $@.part $@
