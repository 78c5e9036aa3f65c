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
	constraints/fdc_func.sdc > $(3) 2>&1 || { tail -20 $(3); exit 1; }
# $(call write_reference,REFERENCE,LIBERTY,LOG)
write_reference = $(SYNTHESIS) ref --top fdc $(addprefix --lib ,$(2)) -o $(1) --findings $(basename $(1)).findings \
	--remove-port scan_out --threads $(THREADS) $(addprefix -D ,$(DEFINES)) $(RTL_FILES) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }
# $(call run_equivalence,WORK_DIR,CANDIDATE_NAME,equal|different,LIBERTY)
run_equivalence = tools/eqcheck_run.sh $(1) $(2) $(3) $(EQUIVALENCE_BUDGET) $(THREADS) $(4)
