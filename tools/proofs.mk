# ============================================================================
#  proofs.mk  Equivalence proofs of the two surviving mutants
# ============================================================================

# The checker refuses paths through links, so it runs in the build folder's
# real path, each proof in a folder of its own with its inputs in in/.
PROOF_DIR   := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/proofs
PROOF_SYNTH := $(SYNTH_TOOL) $(addprefix --lib ,$(EQUIV_LIBS)) --same-polarity --registers keep --threads 4

.PHONY: proofs proof-canonicalizer proof-level-engine crossed-book-fault

proofs: proof-canonicalizer proof-level-engine crossed-book-fault

# Job file of one proof, with the Liberty files added
# $(call proof_job,TEMPLATE,FOLDER)
proof_job = { cat $(1); echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; } > $(2)/job.yaml

# An equal pair must give exit 0. A copy that must differ passes only with
# exit 1 and a difference found; no answer (2), a refusal or a crash fails.
# $(call proof_run,FOLDER,EXPECTED EXIT)
define proof_run
cd $(1) || exit 1; \
start=$$SECONDS; \
$(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
status=$$?; \
echo "proof $(notdir $(1)): exit $$status in $$((SECONDS - start)) s, expected $(2)," \
    "$$(grep -h -o 'Verdict: [A-Z-]*' eqcheck.out || echo 'no verdict')"; \
if [ $(2) -eq 0 ]; then \
    test $$status -eq 0; \
else \
    test $$status -eq 1 && grep -m 1 'Found difference for' eqcheck.out; \
fi
endef

# ============================================================================
#  Mutant 7, canonicalizer
# ============================================================================

CANON_DIR   := $(PROOF_DIR)/canonicalizer
CANON_FILES := $(filter rtl/cob_pkg.sv rtl/cob_canon_%.sv rtl/cob_canonicalizer.sv,$(RTL_FILES))

# Copy in which bit BIT of the first exclusive OR of the leg 3 ratio tree
# (rows 0 and 1 of stage 0) is held at one
# $(call canon_held,BIT,FILE)
canon_held = sed \
    -e 's/reduce_rows(rows_t rows)/reduce_rows(rows_t rows, logic held = 0)/' \
    -e 's/= reduced\[3\*group\] ^ reduced\[3\*group+1\] ^/= ((reduced[3*group] ^ reduced[3*group+1]) | ((held \&\& stage == 0 \&\& group == 0) << $(1))) ^/' \
    -e 's/reduce_rows(ratio_rows\[leg\])/reduce_rows(ratio_rows[leg], leg == 3)/' \
    rtl/cob_canonicalizer.sv > $(2)

# $(call canon_proof,FOLDER,BIT,EXPECTED EXIT)
define canon_proof
mkdir -p $(1)/rtl $(1)/in
$(call canon_held,$(2),$(1)/rtl/cob_canonicalizer.sv)
test $$(grep -c -e 'logic held = 0' -e 'held && stage == 0' -e 'leg == 3)' $(1)/rtl/cob_canonicalizer.sv) -eq 3
cp $(CANON_DIR)/ref/ref.v $(CANON_DIR)/ref/ref.v.boxes $(1)/in/
$(PROOF_SYNTH) --top cob_canonicalizer --stages $(1)/in/stages -o $(1)/in/net.v \
    $(filter-out rtl/cob_canonicalizer.sv,$(CANON_FILES)) $(1)/rtl/cob_canonicalizer.sv \
    > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
$(call proof_job,tools/proof_canonicalizer.yaml,$(1))
$(call proof_run,$(1),$(3))
endef

proof-canonicalizer:
	rm -rf $(CANON_DIR)
	mkdir -p $(CANON_DIR)/ref
	$(SYNTH_TOOL) ref --top cob_canonicalizer $(addprefix --lib ,$(EQUIV_LIBS)) -o $(CANON_DIR)/ref/ref.v \
	    $(CANON_FILES) > $(CANON_DIR)/ref/ref.log 2>&1 || (tail -20 $(CANON_DIR)/ref/ref.log; exit 1)
	$(call canon_proof,$(CANON_DIR)/bit2_held,2,0)
	$(call canon_proof,$(CANON_DIR)/bit3_held,3,1)

# ============================================================================
#  Mutant 104, level engine
# ============================================================================

# Both sides are netlists of the same synthesis, so that the checker pairs
# every register by name and compares one cycle from any state. Against the
# reference of the RTL it found no partners (exit 2).
ENGINE_DIR   := $(PROOF_DIR)/level_engine
ENGINE_FILES := $(filter-out rtl/cob_level_engine.sv,$(RTL_FILES))

# The golden copy only gains the input merged_free, which the cut copies
# take as merged_less in every cycle in which CONDITION is low.
engine_port = -e 's/^    input  logic \[3:0\]   tob_free$$/&,\n    input  logic [20:0]  merged_free/'

# $(call engine_cut,CONDITION,FILE)
engine_cut = sed $(engine_port) \
    -e 's/^\(    assign merged_less    = \)\(prefix_sum(.*)\);$$/\1$(1) ? \2 : merged_free;/' \
    rtl/cob_level_engine.sv > $(2)

# $(call engine_proof,FOLDER,CONDITION,EXPECTED EXIT)
define engine_proof
mkdir -p $(1)/rtl $(1)/in
$(call engine_cut,$(2),$(1)/rtl/cob_level_engine.sv)
test $$(grep -c 'merged_free' $(1)/rtl/cob_level_engine.sv) -eq 2
cp $(ENGINE_DIR)/golden/net.v $(1)/in/golden.v
$(PROOF_SYNTH) --top cob_level_engine --stages $(1)/in/stages -o $(1)/in/net.v \
    $(ENGINE_FILES) $(1)/rtl/cob_level_engine.sv \
    > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
$(call proof_job,tools/proof_level_engine.yaml,$(1))
$(call proof_run,$(1),$(3))
endef

proof-level-engine:
	rm -rf $(ENGINE_DIR)
	mkdir -p $(ENGINE_DIR)/golden
	sed $(engine_port) rtl/cob_level_engine.sv > $(ENGINE_DIR)/golden/cob_level_engine.sv
	test $$(grep -c 'merged_free' $(ENGINE_DIR)/golden/cob_level_engine.sv) -eq 1
	$(PROOF_SYNTH) --top cob_level_engine -o $(ENGINE_DIR)/golden/net.v \
	    $(ENGINE_FILES) $(ENGINE_DIR)/golden/cob_level_engine.sv \
	    > $(ENGINE_DIR)/golden/synth.log 2>&1 || (tail -20 $(ENGINE_DIR)/golden/synth.log; exit 1)
	$(call engine_proof,$(ENGINE_DIR)/free_while_exists_low,exists,0)
	$(call engine_proof,$(ENGINE_DIR)/free_while_crossing_low,crossing[0],0)
	$(call engine_proof,$(ENGINE_DIR)/free_always,0,1)

# ============================================================================
#  Crossed-book check of the bench
# ============================================================================

# A buy order at the best ask's price rests instead of trading, so the book
# is left with equal best prices. The run must end on the crossed-book error.
FAULT_DIR := $(PROOF_DIR)/crossed_book

crossed-book-fault:
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	sed -e 's/ask_used\[index\] && (ask_below\[index\] || ask_equal\[index\])/ask_used[index] \&\& ask_below[index]/' \
	    rtl/cob_level_engine.sv > $(FAULT_DIR)/cob_level_engine.sv
	test $$(grep -c 'start_crossing\[index\] = ask_used\[index\] && ask_below\[index\];' $(FAULT_DIR)/cob_level_engine.sv) -eq 1
	printf '%s\n' $(SIM_MODELS) $(filter-out rtl/cob_level_engine.sv,$(RTL_FILES)) $(FAULT_DIR)/cob_level_engine.sv \
	    $(BENCH_FILES) > $(FAULT_DIR)/files.f
	$(SIM_TOOL) sim -f $(FAULT_DIR)/files.f --top cob_slice_tb --timescale 1ns/1ps --build-threads 4 \
	    +test=workload +period_ns=0.851 > $(FAULT_DIR)/sim.log 2>&1; \
	echo "crossed-book fault: simulator exit $$?"; \
	grep '^ERROR' $(FAULT_DIR)/sim.log | tail -1; \
	tail -1 $(FAULT_DIR)/sim.log; \
	grep '^ERROR' $(FAULT_DIR)/sim.log | tail -1 | grep -q ': book of signature [0-9]* crossed after' && \
	tail -1 $(FAULT_DIR)/sim.log | grep -q '^BENCH FAIL'
