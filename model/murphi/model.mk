MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
MODEL_SECONDS ?= 300
MODEL_NAMES := gather chain
GATHER_MUTANTS := 1 2 3 4 5
CHAIN_MUTANTS := 2 3 4 7 8 9
CHAIN_TIGHT_MUTANTS := 1

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass) $(MODEL_BUILD)/chain_kept.pass $(MODEL_BUILD)/chain_tight.pass \
       $(GATHER_MUTANTS:%=$(MODEL_BUILD)/gather_mutant_%.caught) \
       $(CHAIN_MUTANTS:%=$(MODEL_BUILD)/chain_mutant_%.caught) \
       $(CHAIN_TIGHT_MUTANTS:%=$(MODEL_BUILD)/chain_tight_mutant_%.caught)

# rumur is an apt package and is not installed by this target
$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/gather_mutant_%.m: $(MODEL_SOURCE)/gather.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  MUTANT : 0;/  MUTANT : $*;/' $< > $@
	grep -q '^  MUTANT : $*;' $@

$(MODEL_BUILD)/chain_mutant_%.m: $(MODEL_SOURCE)/chain.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  MUTANT : 0;/  MUTANT : $*;/' $< > $@
	grep -q '^  MUTANT : $*;' $@

# a span of two words and a join buffer of three entries, two of them kept for the oldest word
$(MODEL_BUILD)/chain_kept.m: $(MODEL_SOURCE)/chain.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  PAIR_SPAN : 1;/  PAIR_SPAN : 2;/' -e 's/^  JOIN_DEPTH : 2;/  JOIN_DEPTH : 3;/' $< > $@
	grep -q '^  PAIR_SPAN : 2;' $@
	grep -q '^  JOIN_DEPTH : 3;' $@

# the same span with only the two kept join entries, so that rows of the next word wait
$(MODEL_BUILD)/chain_tight.m: $(MODEL_SOURCE)/chain.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  PAIR_SPAN : 1;/  PAIR_SPAN : 2;/' $< > $@
	grep -q '^  PAIR_SPAN : 2;' $@

$(MODEL_BUILD)/chain_tight_mutant_%.m: $(MODEL_BUILD)/chain_tight.m
	sed 's/^  MUTANT : 0;/  MUTANT : $*;/' $< > $@
	grep -q '^  MUTANT : $*;' $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

# a model passes only when its search finishes inside the limit with no error
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: failed (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
	touch $@

# a seeded fault must be reported as an error, and a time-out is not a catch
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: seeded fault not found (exit $$status)"; exit 1; \
	fi
	grep -A1 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -1
	touch $@
