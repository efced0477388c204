SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# synthesis
SYNTH_THREADS := 8
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	CELL_LIB=$(CELL_LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS_SLOW)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
	RTL_FILES="$(RTL_FILES)" RESET_INPUTS="$(RESET_PORTS)" SYNTH_SDC=$(FUNC_SDC) SDC_HELPER_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04)' $(@D)/synth.log || true

# layout: the flow's scripts read their inputs and outputs from the environment
PNR_THREADS := 4
PNR_FLAGS := -exit -no_splash -threads $(PNR_THREADS)
PNR_ENV = BUILD_DIR=$(BUILD) NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) REGION_CELLS=$(REGION_CELLS)

# run_pnr SCRIPT LOG: the log holds the whole run, and a failure prints its end
run_pnr = $(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	mkdir -p $(@D)
	$(PNR_ENV) $(call run_pnr,flow/floorplan.tcl,$(@D)/floorplan.log)
	test -s $@

$(PDN_DB): $(STAMPS)/pdn.sha256
	mkdir -p $(@D)
	$(PNR_ENV) $(call run_pnr,flow/pdn.tcl,$(@D)/pdn.log)
	test -s $@

ifeq ($(LAYOUT),full)
$(PLACE_DB) $(PLACE_DEF) &: $(STAMPS)/place.sha256
	mkdir -p $(@D)
	$(PNR_ENV) $(call run_pnr,flow/place.tcl,$(@D)/place.log)
	test -s $(PLACE_DB) && test -s $(PLACE_DEF)
else ifeq ($(LAYOUT),metal)
# a change of the metal layers alone on a routed database: spare cells rewired
# and the changed nets routed again; the placed database is the routed one
$(PLACE_DB) $(PLACE_DEF) $(ROUTE_DB) $(ROUTE_DEF) &: $(STAMPS)/metal.sha256
	mkdir -p $(BUILD)/route $(BUILD)/place
	$(BACKEND_ENV) METAL_START_DB=$(METAL_START_DB) $(PNR) $(BACKEND_FLAGS) -log $(BUILD)/route/metal.log \
	  flow/metal_eco.tcl > /dev/null || { tail -20 $(BUILD)/route/metal.log; exit 1; }
	test -s $(PLACE_DB) && test -s $(ROUTE_DB)
else
# the final revision as an ECO: the netlist patch, placement of the new cells,
# their clock trees, repair and routing of the changed nets, on the base
# revision's database
$(PLACE_DB) $(PLACE_DEF) $(ROUTE_DB) $(ROUTE_DEF) $(BUILD)/eco/patch_cells.txt &: $(STAMPS)/eco.sha256
	mkdir -p $(BUILD)/eco
	$(BACKEND_ENV) ECO_START_DB=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH) $(PNR) $(BACKEND_FLAGS) -log $(BUILD)/eco/eco.log \
	  flow/eco.tcl > /dev/null || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	test -s $(PLACE_DB) && test -s $(ROUTE_DB)
endif

# the placed netlist, for the equivalence check
$(PLACE_NETLIST): $(PLACE_STAMP) | $(PLACE_DB)
	NETLIST_DB=$(PLACE_DB) NETLIST_OUT=$@ $(call run_pnr,tools/write_netlist.tcl,$(@D)/netlist.log)

# simulation of one bench run on the RTL
SIM_TEST := workload
SIM_SEED := 1

$(BUILD)/sim/$(SIM_TEST).log: $(STAMPS)/sim.sha256
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_MODELS) > $(@D)/files.f
	$(SIM) sim -f $(@D)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$(SIM_TEST) +cases=$(BENCH_DATA) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	tail -1 $@.new | grep -qx 'BENCH PASS' || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# equivalence of the placed netlist with the RTL, in functional mode: the scan
# outputs come off both sides, scan_en is held low and both resets start the run
EQUIV_WALL_S := 1800
EQUIV_THREADS := 4

# Where the reference's findings name an x (a read past the end of an array,
# say), synthesis chose a value there, so the job lets that x stand for any
# value. With golden_x free such a proof ran past 15 minutes undecided.
EQUIV_X_FINDINGS := ^(x|undriven|full_case|parallel_case)[[:space:]]

$(BUILD)/equiv/report.json: $(STAMPS)/equiv.sha256
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(SYNTH) ref --top $(TOP) $(CELL_LIB_SLOW:%=--lib %) $(MACRO_LIBS_SLOW:%=--lib %) --remove-port scan_out \
	  --findings $(@D)/in/findings.txt -o $(@D)/in/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(EQUIV_NETLIST) $(@D)/in/net.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	golden_x=free; if grep -qE '$(EQUIV_X_FINDINGS)' $(@D)/in/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(CLOCK_PORTS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(RESET_PORTS:%=%:0)))}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json.new'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(@D)/job.yaml
	cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	tail -5 $(@D)/run.log
	mv $(@D)/report.json.new $@

# own checks on the placed netlist: the kit's cell models without timing, and
# the macros' functional models
OWN_CHECK_THREADS := 4
SCAN_SIM = $(SIM) sim -nospecify -DFUNCTIONAL --threads $(OWN_CHECK_THREADS) --top scan_shift_tb -f
RESET_SIM = $(SIM) sim -nospecify -DFUNCTIONAL --threads $(OWN_CHECK_THREADS) --top reset_x_tb -f

# vote latency check on the RTL, with the kit's cell models and the macros'
# functional models
LATENCY_THREADS := 2
LATENCY_SIM = $(SIM) sim -nospecify -DFUNCTIONAL --threads $(LATENCY_THREADS) --seed 1 --top vote_latency_tb -f

# core reset alone with a skewed reset tree, on the RTL, with the kit's cell
# models and the macros' functional models
RESET_SKEW_SIM = $(SIM) sim -nospecify -DFUNCTIONAL --threads 2 --seed 1 --top reset_skew_tb -f

# clock tree and routing
BACKEND_THREADS := 8
BACKEND_FLAGS := -exit -no_splash -threads $(BACKEND_THREADS)
CTS_TOOL_ARGS :=
BACKEND_ENV = $(PNR_ENV) PNR_THREADS=$(BACKEND_THREADS) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"

$(CTS_DB): $(STAMPS)/cts.sha256
	mkdir -p $(@D)
	$(BACKEND_ENV) $(PNR) $(BACKEND_FLAGS) -log $(@D)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(@D)/cts.log; exit 1; }
	test -s $@

ifeq ($(LAYOUT),full)
$(ROUTE_DB) $(ROUTE_DEF) &: $(STAMPS)/route.sha256
	mkdir -p $(@D)
	$(BACKEND_ENV) $(PNR) $(BACKEND_FLAGS) -log $(@D)/route.log flow/route.tcl > /dev/null || { tail -20 $(@D)/route.log; exit 1; }
	test -s $(ROUTE_DB) && test -s $(ROUTE_DEF)
endif

# the routed netlist, for the own checks at sign-off
$(ROUTE_NETLIST): $(ROUTE_STAMP) | $(ROUTE_DB)
	NETLIST_DB=$(ROUTE_DB) NETLIST_OUT=$@ $(call run_pnr,tools/write_netlist.tcl,$(@D)/netlist.log)

# hand-off views: the views script runs once for the abstract and the
# netlist, and once for each corner's parasitics and each mode's budgets and
# timing model at that corner
VIEW_THREADS := 4
VIEW_FLAGS := -exit -no_splash -threads $(VIEW_THREADS)

# run_views LOG: the step, the corner, the mode and the revision's folders come
# from the environment
run_views = PNR_THREADS=$(VIEW_THREADS) $(PNR) $(VIEW_FLAGS) -log $(1) flow/views.tcl > /dev/null || { tail -20 $(1); exit 1; }

# the flow's timing of the last layout against the sign-off run in build/signoff
.PHONY: correlation
correlation: $(BUILD)/correlation/correlation.tsv

$(BUILD)/correlation/correlation.tsv: $(LAST_DB) flow/correlation.tcl $(BUILD)/signoff/report.json
	mkdir -p $(@D)
	CORRELATION_DB=$(LAST_DB) CORRELATION_SPEF_SLOW=$(BUILD)/$(LAST_STAGE)/$(TOP)_slow.spef \
	CORRELATION_SPEF_FAST=$(BUILD)/$(LAST_STAGE)/$(TOP)_fast.spef CORRELATION_SIGNOFF=$(BUILD)/signoff \
	CORRELATION_OUT=$@ $(call run_pnr,flow/correlation.tcl,$(@D)/correlation.log)
