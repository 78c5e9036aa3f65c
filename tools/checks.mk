# SIMULATION
# Four states throughout. Gate runs leave the cell models' delays and timing checks out.
SIMULATOR := poppy
# $(call run_rtl_simulation,FILE_LIST,TOP,LOG)
run_rtl_simulation = $(SIMULATOR) sim -f $(1) --top $(2) $(addprefix -D,$(DEFINES)) +incdir+$(SOURCE)rtl \
	--threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1
# $(call run_gate_simulation,FILE_LIST,TOP,LOG,INCLUDE_DIR)
run_gate_simulation = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify $(if $(4),+incdir+$(4)) \
	--threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1

# EQUIVALENCE
EQUIVALENCE_BUDGET := 600
# $(call run_hint_synthesis,HINTS_DIR,OUT_DIR,LOG)
run_hint_synthesis = $(SYNTHESIS) tools/eqcheck_synth.tcl $(1) $(DESIGN) $(KIT_DIR) $(2) $(PARTITIONS) $(THREADS) \
	constraints/fdc_func.sdc '$(DEFINES)' > $(3) 2>&1 || { tail -20 $(3); exit 1; }
# $(call write_reference,REFERENCE,LIBERTY,LOG)
write_reference = $(SYNTHESIS) ref --top fdc $(addprefix --lib ,$(2)) -o $(1) --findings $(basename $(1)).findings \
	--remove-port scan_out --threads $(THREADS) $(addprefix -D ,$(DEFINES)) $(RTL_FILES) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }
# $(call run_equivalence,WORK_DIR,CANDIDATE_NAME,equal|different,LIBERTY)
run_equivalence = tools/eqcheck_run.sh $(1) $(2) $(3) $(EQUIVALENCE_BUDGET) $(THREADS) $(4)
# The same under a run name of its own, and register by register against in/synth.v
# $(call run_named_equivalence,WORK_DIR,CANDIDATE_NAME,equal|different,LIBERTY,RUN_NAME)
run_named_equivalence = EQCHECK_JOB=$(5) $(call run_equivalence,$(1),$(2),$(3),$(4))
# $(call run_paired_equivalence,WORK_DIR,CANDIDATE_NAME,equal|different,LIBERTY,RUN_NAME)
run_paired_equivalence = EQCHECK_TEMPLATE=eqcheck_paired.yaml.in $(call run_named_equivalence,$(1),$(2),$(3),$(4),$(5))
# Whether a run named a register pattern as the one that differs
# $(call equivalence_named,WORK_DIR,RUN_NAME,REGISTER_PATTERN)
equivalence_named = grep -q '$(3).*differs' $(1)/$(2).out

# BENCH BUILD
# The simulator's verilate takes Verilator's options and builds the block bench in about a second. Verilator
# itself needs 40 s to 5 minutes, most of it on the bench's test sequence, one coroutine of 8 MB of C++.
# The bench takes Verilator's run-time plusargs, so the seed is given as sign-off gives it.
# $(call build_bench,FILE_LIST,TOP,BUILD_DIR,LOG), which leaves the bench in BUILD_DIR/bench
build_bench = rm -rf $(3) && $(SIMULATOR) verilate --binary --timing --top-module $(2) -f $(1) $(addprefix -D,$(DEFINES)) \
	--timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --Mdir $(3) -o bench \
	-j $(THREADS) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
BENCH_SEED := +verilator+seed+1
