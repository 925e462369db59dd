# Checks beside the locked testbench, on the patched copy of LP=1 or NARROW=1

CHECK_BENCHES := tests/benches

# FAULT=tests/faults/NAME.patch runs a check on a copy of the sources with the fault planted
FAULT ?=
FAULT_NAME = $(basename $(notdir $(FAULT)))
CHECK_SRC = $(if $(FAULT),$(CHECKS)/fault/$(FAULT_NAME),$(GRADE_SRC))
CHECK_RTL = $(patsubst $(GRADE_SRC)/%,$(CHECK_SRC)/%,$(RTL))
CHECK_OUT = $(CHECKS)/$(if $(FAULT),fault-runs/$(FAULT_NAME),benches)

# Without LP=1 or NARROW=1 the sources are not a patched copy, which these checks read
.PHONY: check-copy
check-copy:
	@test -n "$(filter $(GRADE_SRC)/%,$(firstword $(RTL)))" || \
		{ echo "checks: FAIL (they read a patched copy; give LP=1 or NARROW=1)"; exit 1; }

# The copy is made again on every run, so that a changed patch or source is never missed
$(CHECKS)/fault/%/applied: $(GRADE_SRC)/applied FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/tests $(@D)/
	patch -p1 --batch --no-backup-if-mismatch -d $(@D) < $(FAULT) > $(@D)/patch.log \
		|| { cat $(@D)/patch.log; echo "fault: FAIL ($(FAULT) does not apply to $(GRADE_SRC))"; exit 1; }
	touch $@

# $(call unit_bench,FOLDER,TOP,VERDICT): one verdict line, and failed=1 on a miss
unit_bench = mkdir -p $(CHECK_OUT)/$(1); \
	printf '%s\n' $(CHECK_RTL) $(CHECK_SRC)/tb/fakeram_256x128.sv $(CHECK_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv \
		$(CHECK_BENCHES)/$(2).sv > $(CHECK_OUT)/$(1)/files.f; \
	start=$$(date +%s); $(call simulate,$(CHECK_OUT)/$(1)/files.f,$(2)) > $(CHECK_OUT)/$(1)/sim.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(CHECK_OUT)/$(1)/runtime.txt; \
	if [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(CHECK_OUT)/$(1)/sim.log; then grep '^$(3) PASS' $(CHECK_OUT)/$(1)/sim.log; \
	else failed=1; grep '^$(3) FAIL' $(CHECK_OUT)/$(1)/sim.log || \
		echo "$(3) FAIL: no verdict (exit $$status, last lines in $(CHECK_OUT)/$(1)/sim.log)"; fi

# Surviving mutants of release 1.4: the snapshot handshake on its own, and a lane that must not take a token
# before its probability rows are reset. On the narrow copy, an idle lane from power-up must also take the
# shortest reset through its own gate, which the four-state reset check cannot show.
.PHONY: mutant-tests
mutant-tests: check-copy $(CHECK_SRC)/applied
	@failed=0; \
	$(call unit_bench,snapshot,lze_snapshot_tb,SNAPSHOT); \
	$(call unit_bench,prob-reset,lze_prob_reset_tb,PROB-RESET); \
	$(if $(filter 1,$(NARROW)),$(call unit_bench,lane-powerup,lze_lane_powerup_tb,LANE-POWERUP);) \
	[ $$failed -eq 0 ] || { echo "mutant-tests: FAIL"; exit 1; }

# Mutants of release 1.4 that no bench can catch, proved equivalent
.PHONY: mutant-proofs byte-fifo-equiv load-done-proof
mutant-proofs: byte-fifo-equiv load-done-proof

# The byte FIFO's reset value is read by nothing, since the count qualifies every read of an entry. The sequencer
# with the mutant must equal the sequencer without it from a reset on. The mutant is written as plain gates by the
# open synthesis tool: the equivalence checker takes word-level cells on the reference side only, and synthesis
# would sweep the very registers in question.
BYTE_FIFO_MUTANT ?= tests/faults/mutant_byte_fifo_bit.patch
BYTE_FIFO_DIR = $(CHECKS)/byte-fifo-equiv
GATE_LIB = $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(SLOW_LIBS))
byte-fifo-equiv: check-copy $(CHECK_SRC)/applied tools/unit_equiv.yaml.in
	rm -rf $(BYTE_FIFO_DIR)
	mkdir -p $(BYTE_FIFO_DIR)/in $(BYTE_FIFO_DIR)/mutant
	cp -r $(CHECK_SRC)/rtl $(BYTE_FIFO_DIR)/mutant/
	patch -p1 --batch --no-backup-if-mismatch -d $(BYTE_FIFO_DIR)/mutant < $(BYTE_FIFO_MUTANT) > $(BYTE_FIFO_DIR)/patch.log \
		|| { cat $(BYTE_FIFO_DIR)/patch.log; echo "byte-fifo-equiv: FAIL ($(BYTE_FIFO_MUTANT) does not apply)"; exit 1; }
	$(call equiv_reference,lze_seq,$(BYTE_FIFO_DIR)/in/reference.v,$(GATE_LIB),$(CHECK_RTL)) \
		> $(BYTE_FIFO_DIR)/reference.log 2>&1 || { tail -20 $(BYTE_FIFO_DIR)/reference.log; echo "byte-fifo-equiv: FAIL (reference)"; exit 1; }
	yosys -q -l $(BYTE_FIFO_DIR)/mutant.log -p "read_liberty -lib $(GATE_LIB); \
		read_slang --top lze_seq $(patsubst $(CHECK_SRC)/%,$(BYTE_FIFO_DIR)/mutant/%,$(CHECK_RTL)); \
		proc; flatten; memory -nomap; memory_map; opt_clean; techmap; opt_clean -purge; setundef -zero; \
		opt_clean -purge; write_verilog -noattr -noexpr $(BYTE_FIFO_DIR)/in/mutant.v" \
		|| { echo "byte-fifo-equiv: FAIL (mutant netlist)"; exit 1; }
	sed -e 's|@TOP@|lze_seq|' -e 's|@RESET@|rst|' -e 's|@CLOCK@|clk|' -e 's|@THREADS@|$(THREADS)|' \
		-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/unit_equiv.yaml.in > $(BYTE_FIFO_DIR)/job.yaml
	@start=$$(date +%s); ( $(call equiv,$(BYTE_FIFO_DIR)) ) > $(BYTE_FIFO_DIR)/run.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(BYTE_FIFO_DIR)/runtime.txt; tail -1 $(BYTE_FIFO_DIR)/run.log; \
	if [ $$status -eq 0 ]; then echo "byte-fifo-equiv: PASS ($(BYTE_FIFO_MUTANT), $$(cat $(BYTE_FIFO_DIR)/runtime.txt))"; \
	else echo "byte-fifo-equiv: FAIL ($(BYTE_FIFO_MUTANT), exit $$status)"; exit 1; fi

# load_write differs from the mutant's only while a lane in its load state has taken its last beat and sees
# another. The proof shows that no lane ever does after a core reset, with the units around the path cut free.
# The equivalence checker gave no answer on the whole design within 20 minutes, so the property is proved by
# the open model checker.
LOAD_DONE_DIR = $(CHECKS)/load-done-proof
LOAD_DONE_CUTS = c:*dut.u_ring.* c:*dut.u_status.* c:*dut.u_packer.* c:*.u_lane.u_token_check.* \
	c:*.u_lane.u_token_queue.* c:*.u_lane.u_seq.* c:*.u_lane.u_prob.* c:*.u_lane.u_rc.* c:*.u_lane.u_bytes.* \
	c:*.u_lane.u_raw_ram.* c:*.u_lane.u_coded_ram.*
load-done-proof: check-copy $(CHECK_SRC)/applied
	rm -rf $(LOAD_DONE_DIR)
	mkdir -p $(LOAD_DONE_DIR)
	{ printf '[options]\nmode prove\nmulticlock on\ntimeout 3600\n\n[engines]\nabc pdr\n\n[script]\n'; \
		echo "read_slang --top lze_load_done_proof $(abspath $(CHECK_RTL) $(CHECK_SRC)/tb/fakeram_256x128.sv \
			$(CHECK_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv $(CHECK_BENCHES)/lze_load_done_proof.sv)"; \
		printf 'hierarchy -top lze_load_done_proof\nproc\ncutpoint %s\nopt_clean\nmemory_map\nopt_clean\n' \
			"$(LOAD_DONE_CUTS)"; } > $(LOAD_DONE_DIR)/load_done.sby
	@start=$$(date +%s); cd $(LOAD_DONE_DIR) && sby -f load_done.sby > sby.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > runtime.txt; grep 'summary: engine\|failed assertion\|DONE' sby.log; \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' sby.log; then echo "load-done-proof: PASS ($$(cat runtime.txt))"; \
	else echo "load-done-proof: FAIL (exit $$status, see $(LOAD_DONE_DIR)/sby.log)"; exit 1; fi

# Release 1.7's leveling refuses a tree whose floor is over its limit and a result that leaves out_tready's hold
# under its floor (tests/level/level_faults.tcl, on the tree stage's databases of G125B=1)
.PHONY: level-faults
level-faults: $(BUILD)/cts/lze.odb
	@mkdir -p $(CHECKS)/level-faults; status=0; \
	for case in floor ports; do \
		LEVEL_FAULT_CASE=$$case LEVEL_FAULTS_DIR=$(CHECKS)/level-faults BEFORE_LEVEL_DB=$(BUILD)/cts/before_level.odb CTS_DB=$(BUILD)/cts/lze.odb \
			$(LAYOUT) tests/level/level_faults.tcl > $(CHECKS)/level-faults/$$case.log 2>&1; \
		grep "^LEVEL-FAULTS" $(CHECKS)/level-faults/$$case.log || { echo "LEVEL-FAULTS FAIL $$case: no verdict line"; status=1; }; \
		grep -q "^LEVEL-FAULTS PASS" $(CHECKS)/level-faults/$$case.log || status=1; \
	done; exit $$status

# Placement estimates of the clock arrivals against the finished layout's extraction, in the tree stage's wire
# model and with the extraction rules (g125b/estimates.tcl, scripts/estimate_compare.py)
.PHONY: estimate-compare
estimate-compare: $(BUILD)/final/lze.odb
	@mkdir -p $(CHECKS)/estimates
	IN_DB=$(BUILD)/final/lze.odb OUT_DIR=$(CHECKS)/estimates $(LAYOUT) g125b/estimates.tcl > $(CHECKS)/estimates/estimates.log 2>&1 \
		|| { tail -20 $(CHECKS)/estimates/estimates.log; exit 1; }
	python3 scripts/estimate_compare.py $(BUILD)/final/clock_latency.txt $(CHECKS)/estimates/est_m5.txt \
		$(CHECKS)/estimates/est_rules.txt

# One run of the top-level bench (BENCH_TEST, by default bad) on the copy, where FAULT can plant a bug. Release
# 1.7's token check (tests/faults/r18_bad_chunk_waits.patch) must stall in run bad, and release 1.8's, which keeps
# an ended chunk's later tokens (tests/faults/r19_ended_chunk_holds.patch), in run one_queue.
BENCH_TEST ?= bad
.PHONY: bench-test bench-bad bench-one-queue
bench-bad: BENCH_TEST := bad
bench-bad: bench-test
bench-one-queue: BENCH_TEST := one_queue
bench-one-queue: bench-test
bench-test: check-copy $(CHECK_SRC)/applied
	@mkdir -p $(CHECK_OUT)/bench-$(BENCH_TEST); \
	printf '%s\n' $(CHECK_RTL) $(CHECK_SRC)/tb/fakeram_256x128.sv $(CHECK_SRC)/tb/models/ICGx1_ASAP7_75t_R.sv \
		$(CHECK_SRC)/tb/lze_tb.sv > $(CHECK_OUT)/bench-$(BENCH_TEST)/files.f; \
	$(call simulate,$(CHECK_OUT)/bench-$(BENCH_TEST)/files.f,lze_tb) +test=$(BENCH_TEST) +cases=$(CHECK_SRC)/tests/cases/ \
		+period_ns=$(CORE_PERIOD_NS) > $(CHECK_OUT)/bench-$(BENCH_TEST)/sim.log 2>&1; status=$$?; \
	grep -m3 "watchdog\|ERROR" $(CHECK_OUT)/bench-$(BENCH_TEST)/sim.log; \
	verdict=$$(grep "^BENCH " $(CHECK_OUT)/bench-$(BENCH_TEST)/sim.log | tail -1); \
	echo "bench $(BENCH_TEST): $${verdict:-no verdict} (exit $$status)"; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(CHECK_OUT)/bench-$(BENCH_TEST)/sim.log)" = "BENCH PASS" ]
