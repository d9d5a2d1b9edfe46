# ===========================================================================
# tools.mk : tool commands, thread counts and their recipes
# ===========================================================================

# ---------------------------------------------------------------------------
# Commands and threads
# ---------------------------------------------------------------------------

GATESYN        := gatesyn
EQCHECK        := eqcheck
OPENROAD_EXE   := laypnr
SIMULATOR      := poppy

SYNTH_THREADS   := 4
EQCHECK_THREADS := 4
LAYOUT_THREADS  := 4
SIM_THREADS     := 4

export OPENROAD_EXE

# Options of the layout tool that OpenROAD lacks, read by the flow.
LAYOUT_OPTIONS := $(abspath tools/layout_options.tcl)

export LAYOUT_OPTIONS

# ---------------------------------------------------------------------------
# Synthesis settings
# ---------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

# Scan flops and the platform's weak cells are left out. DFFHQx4 is barred
# too, because no scan flop can replace it.
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# The constraints source the sign-off helper from this folder.
SDC_READ_DIR := /opt/signoff

SYNTH_SETTINGS = $(shell $(GATESYN) --version) dont_use=$(SYNTH_DONT_USE) \
                 blackboxes=$(BLACKBOXES_$(1)) macros=$(MACROS_$(1))

SYNTH_INPUTS = $(RTL_FILES_$(1)) $(call constraint_files,$(1)) $(CELL_LIBERTY) \
               $(call MACRO_LIBERTY,$(1)) $(SYNTH_SCRIPT) tools/tools.mk

# ---------------------------------------------------------------------------
# Equivalence settings
# ---------------------------------------------------------------------------

EQCHECK_JOB      := tools/eqcheck.yaml.in
EQCHECK_BUDGET_S := 1800
REMOVE_OUTPUTS   := tools/remove_outputs.pl

EQCHECK_SETTINGS = $(shell $(EQCHECK) --version) $(shell $(GATESYN) --version) \
                   clocks=$(CLOCKS_$(1)) budget=$(EQCHECK_BUDGET_S)

EQCHECK_INPUTS = $(RTL_FILES_$(1)) $(call flow_netlist,$(1)) $(call synth_netlist,$(1)) \
                 $(CELL_LIBERTY) $(call MACRO_LIBERTY,$(1)) $(EQCHECK_JOB) \
                 $(REMOVE_OUTPUTS) tools/tools.mk

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

.SECONDEXPANSION:

$(BUILD)/%/synth/inputs.sha256: FORCE $$(call SYNTH_INPUTS,$$*)
	$(call content_stamp,$(call SYNTH_INPUTS,$*),$(call SYNTH_SETTINGS,$*))

$(BUILD)/%/equivalence/inputs.sha256: FORCE $$(call EQCHECK_INPUTS,$$*)
	$(call content_stamp,$(call EQCHECK_INPUTS,$*),$(call EQCHECK_SETTINGS,$*))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The netlist is replaced only when its content changes, so that the layout
# stages after it do not run again for an identical netlist. A netlist that
# was removed by hand is synthesized again.
define synthesis_rule
$(call synth_netlist,$(1)): $(call synth_dir,$(1))/synth.done
	@test -f $$@ || { rm -f $$<; $(MAKE) --no-print-directory $$@; }

$(call synth_dir,$(1))/synth.done: $(call synth_dir,$(1))/inputs.sha256
	@echo "synthesis of $(1)"
	@rm -rf $(call synth_dir,$(1))/stages
	@start=$$$$(date +%s); \
	LEVEL=$(call design_of,$(1)) \
	SYNTH_DIR=$(call synth_dir,$(1)) \
	NETLIST=$(call synth_netlist,$(1)).new \
	RTL_FILES='$(RTL_FILES_$(1))' \
	SDC_FILE=$(call FLOW_SDC,$(1)) \
	SDC_READ_DIR=$(SDC_READ_DIR) \
	CELL_LIBERTY='$(CELL_LIBERTY)' \
	MACRO_LIBERTY='$(call MACRO_LIBERTY,$(1))' \
	BLACKBOXES='$(BLACKBOXES_$(1))' \
	DONT_USE='$(SYNTH_DONT_USE)' \
	THREADS=$(SYNTH_THREADS) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(call synth_dir,$(1))/synth.log 2>&1 \
	  || { tail -n 30 $(call synth_dir,$(1))/synth.log; exit 1; }; \
	echo "wall_s $$$$(( $$$$(date +%s) - start ))" >> $(call synth_dir,$(1))/results.txt
	@cd $(call synth_dir,$(1)) && netlist=$(call design_of,$(1)).v; \
	if cmp -s $$$$netlist.new $$$$netlist; then rm -f $$$$netlist.new; else mv -f $$$$netlist.new $$$$netlist; fi
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(call synth_dir,$(1))/synth.log || true
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. Once
# scan is stitched, scan_en is held at 0 and the scan outputs are compared
# in neither design. The flow's netlist is named at run time, because the
# layout include that names it is read after this file.
define equivalence_rule
$(call equivalence_dir,$(1))/pass: $(call equivalence_dir,$(1))/inputs.sha256
	@echo "equivalence of $(1): $$(call flow_netlist,$(1))"
	@run=$$$$(realpath $(call equivalence_dir,$(1))); \
	rm -rf $$$$run/in $$$$run/pass $$$$run/report.json $$$$run/eqcheck.log $$$$run/job.yaml; \
	mkdir -p $$$$run/in; \
	start=$$$$(date +%s); \
	if grep -q 'SDFH' $$(call flow_netlist,$(1)); then \
	  removed='$(addprefix --remove-port ,$(SCAN_OUTPUTS))'; \
	  constants='constants: {$(SCAN_ENABLE): 0}'; \
	  perl $(REMOVE_OUTPUTS) $(call design_of,$(1)) $(SCAN_OUTPUTS) < $$(call flow_netlist,$(1)) > $$$$run/in/netlist.v; \
	else \
	  removed=''; \
	  constants=''; \
	  cp $$(call flow_netlist,$(1)) $$$$run/in/netlist.v; \
	fi; \
	$(GATESYN) ref --top $(call design_of,$(1)) \
	  $(addprefix --lib ,$(CELL_LIBERTY) $(call MACRO_LIBERTY,$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  --hierarchical \
	  $$$$removed \
	  --threads $(EQCHECK_THREADS) \
	  --findings $$$$run/in/reference.findings \
	  -o $$$$run/in/reference.v \
	  $(RTL_FILES_$(1)) > $$$$run/reference.log 2>&1 \
	  || { tail -n 30 $$$$run/reference.log; exit 1; }; \
	cp -rl $$$$(realpath $(call synth_dir,$(1)))/stages $$$$run/in/stages; \
	cp $(CELL_LIBERTY) $(call MACRO_LIBERTY,$(1)) $$$$run/in/; \
	liberty=$$$$(for lib in $(notdir $(CELL_LIBERTY) $(call MACRO_LIBERTY,$(1))); do printf "'in/%s', " $$$$lib; done); \
	clocks=$$$$(for clock in $(CLOCKS_$(1)); do printf "'%s', " $$$$clock; done); \
	sed -e "s|@LEVEL@|$(call design_of,$(1))|" \
	    -e "s|@LIBERTY@|$$$${liberty%, }|" \
	    -e "s|@CLOCKS@|$$$${clocks%, }|" \
	    -e "s|@CONSTANTS@|$$$$constants|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@BUDGET_S@|$(EQCHECK_BUDGET_S)|" \
	    $(EQCHECK_JOB) > $$$$run/job.yaml; \
	cd $$$$run; \
	status=0; \
	$(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	echo "exit $$$$status wall_s $$$$(( $$$$(date +%s) - start ))" > result.txt; \
	grep -h 'Verdict' eqcheck.out | tail -n 1; \
	cat result.txt; \
	test $$$$status -eq 0; \
	touch pass
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rule,$(level))))

# The equivalence target under the checker's own name
.PHONY: eqcheck

eqcheck: equivalence
