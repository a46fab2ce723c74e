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

# Mutants that swap registers, proved equal to the RTL by sequential equivalence (below)
EQUIVALENCES := ingress_picture

ingress_picture.design := ingress_picture_mutant
ingress_picture.faulty := ingress_picture_faulty

SBY_LOGS := $(PROOFS:%=$(FORMAL_BUILD)/%_design.log) $(PROOFS:%=$(FORMAL_BUILD)/%_faulty.log)
EQUIVALENCE_LOGS := $(EQUIVALENCES:%=$(FORMAL_BUILD)/%_equal.log) $(EQUIVALENCES:%=$(FORMAL_BUILD)/%_differ.log)

.PHONY: proofs
proofs: $(SBY_LOGS) $(EQUIVALENCE_LOGS)
	@grep -H "DONE" $(SBY_LOGS)
	@grep -H "Networks are" $(EQUIVALENCE_LOGS)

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

# Sequential equivalence of the spine's ingress with a mutant
# ABC's dsec proves two AIGs equal from their all-zero state for every input sequence, the reset
# included, by finding registers that stay equal, under other names too. Mutant 110 of the top's
# draw swaps the picture counts of ports 0 and 1 and of ports 2 and 3, which SET_FREE compares
# all four alike, so no output changes. The faulty copy counts a picture at every header and must
# come out not equal.
YOSYS ?= yosys
ABC ?= yosys-abc

$(FORMAL_BUILD)/aig/tbu_ingress.aig: rtl/tbu_ingress.sv rtl/tbu_skid.sv formal/to_aig.ys
	@mkdir -p $(@D)
	$(YOSYS) -q -l $@.log -p "read_slang rtl/tbu_skid.sv $< --top tbu_ingress; script formal/to_aig.ys; write_aiger -zinit $@"

$(FORMAL_BUILD)/aig/%.aig: $(FORMAL_BUILD)/src/%.sv rtl/tbu_skid.sv formal/to_aig.ys
	@mkdir -p $(@D)
	$(YOSYS) -q -l $@.log -p "read_slang rtl/tbu_skid.sv $< --top tbu_ingress; script formal/to_aig.ys; write_aiger -zinit $@"

$(foreach check,$(EQUIVALENCES), \
  $(eval $(FORMAL_BUILD)/$(check)_equal.log: $(FORMAL_BUILD)/aig/tbu_ingress.aig $(FORMAL_BUILD)/aig/$($(check).design).aig) \
  $(eval $(FORMAL_BUILD)/$(check)_differ.log: $(FORMAL_BUILD)/aig/tbu_ingress.aig $(FORMAL_BUILD)/aig/$($(check).faulty).aig))

$(FORMAL_BUILD)/%_equal.log:
	timeout $(FORMAL_TIMEOUT) $(ABC) -c "dsec -v $^" > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -q "^Networks are equivalent" $@.part || { tail -n 20 $@.part; echo "$*: not proved equal"; exit 1; }
	mv $@.part $@

$(FORMAL_BUILD)/%_differ.log:
	timeout $(FORMAL_TIMEOUT) $(ABC) -c "dsec -v $^" > $@.part 2>&1 || { tail -n 20 $@.part; exit 1; }
	grep -q "^Networks are NOT EQUIVALENT" $@.part || { tail -n 20 $@.part; echo "$*: faulty copy not told apart"; exit 1; }
	mv $@.part $@
