TOP := alewife_cmt
DESIGN_JSON ?= design.json
CONFIG := signoff/$(TOP).toml
BUILD := build
REVISION := base
STAMPS := $(BUILD)/stamps

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

comma := ,
space := $(subst ,, )

# sources, as the design description lists them
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))$(1); print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON))
RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_DATA := $(call design_field,["bench"]["data"])
BENCH_MODELS := $(wildcard tb/cells/*.sv)
ifeq ($(RTL_FILES),)
$(error $(DESIGN_JSON) lists no RTL files)
endif

CLOCK_PORTS := core_clk link_clk
RESET_PORTS := core_rst_n link_rst_n
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(MACROS:%=$(KIT)/sg13g2_sram/lef/%.lef)
MACRO_MODELS := $(MACROS:%=$(KIT)/sg13g2_sram/verilog/%.v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# results of each stage
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PDN_DB := $(BUILD)/pdn/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
PLACE_DEF := $(BUILD)/place/$(TOP).def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
PLACE_PICTURE := $(BUILD)/place/$(TOP).png
EQUIV_NETLIST := $(PLACE_NETLIST)
CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ROUTE_DEF := $(BUILD)/route/$(TOP).def
ROUTE_NETLIST := $(BUILD)/route/$(TOP).v
FINAL_DEF := $(BUILD)/final/$(TOP).def

# the layout that the final DEF, GDS and views come from: each revision's
# routed database passes the fix stage first
LAST_STAGE := fix
LAST_DB := $(BUILD)/$(LAST_STAGE)/$(TOP).odb
LAST_DEF := $(BUILD)/$(LAST_STAGE)/$(TOP).def
LAST_NETLIST := $(BUILD)/$(LAST_STAGE)/$(TOP).v
export LAST_STAGE
FINAL_GDS := $(BUILD)/final/$(TOP).gds
BACKEND_SETTINGS := flow/settings.tcl flow/settings_backend.tcl flow/rc.tcl

# LAYOUT=eco makes a layout an ECO on the base revision's routed database, one
# stage that writes both the placed and the routed database; the final
# revision is built so (VETO_LAYOUT). LAYOUT=full places and routes from the
# floorplan.
LAYOUT := full
ifeq ($(LAYOUT),eco)
PLACE_STAMP := $(STAMPS)/eco.sha256
ROUTE_STAMP := $(STAMPS)/eco.sha256
else ifeq ($(LAYOUT),metal)
PLACE_STAMP := $(STAMPS)/metal.sha256
ROUTE_STAMP := $(STAMPS)/metal.sha256
else
PLACE_STAMP := $(STAMPS)/place.sha256
ROUTE_STAMP := $(STAMPS)/route.sha256
endif
ECO_START_DB := build/fix/$(TOP).odb
ECO_START_NETLIST := build/synth/$(TOP).v
ECO_PATCH := $(BUILD)/eco/patch.tcl
# the scripts of the stages up to placement; a later stage's script does not rerun them
FLOW_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/place.tcl flow/scan_stitch.tcl \
  flow/spares.tcl flow/rc.tcl

# views that the GDS is streamed with: the layout is made with the flow platform's LEFs
STREAM_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS := $(STREAM_PLATFORM)/lef/sg13g2_tech.lef $(STREAM_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(STREAM_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STREAM_GDS := $(STREAM_PLATFORM)/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(STREAM_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

include tools/tools.mk
include tools/fix.mk

.PHONY: all synth floorplan place cts route final picture sim bench early equiv floorplan-check ci signoff signoff-base clean FORCE

all: bench sim equiv early floorplan-check scan-check reset-check picture

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
sim: $(BUILD)/sim/$(SIM_TEST).log
bench: $(BUILD)/signoff_bench/report.json
early: $(BUILD)/early/report.json
equiv: $(BUILD)/equiv/report.json
floorplan-check: $(BUILD)/floorplan_check/report.txt
picture: $(PLACE_PICTURE)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DEF) $(FINAL_GDS)

# pictures of the placed layout and its density, drawn by OpenROAD from the DEF
$(PLACE_PICTURE): $(PLACE_STAMP) flow/picture.tcl | $(PLACE_DEF)
	BUILD_DIR=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(@D)/picture.log

# the fitter region's members over the placed cells, drawn by KLayout; the GUI
# cannot highlight cells in a batch run
REGION_PICTURE := $(BUILD)/place/$(TOP)_region.png

# a change of the metal layers marks the spare cells that it uses
ifeq ($(LAYOUT),metal)
PICTURE_USED := --used $(BUILD)/route/spares_used.txt
endif

$(REGION_PICTURE): $(PLACE_STAMP) scripts/region_picture.py scripts/check_floorplan.py | $(PLACE_DEF)
	python3 scripts/region_picture.py --settings flow/settings.tcl $(PICTURE_USED) $(PLACE_DEF) $@

picture: $(REGION_PICTURE)

# everything that runs at each landing: each step is tried, a failed step
# fails the run, and the last line counts them
CI_STEPS := bench synth place equiv early floorplan-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole sign-off of the four levels; SIGNOFF_FLAGS adds the command's
# options, such as --release or --record. With make -j the levels' sign-off
# runs go side by side once their layouts are built, each on its own cores.
SIGNOFF_FLAGS :=
SIGNOFF_THREADS := 4
signoff: signoff-base signoff-veto signoff-r3 signoff-f130

# the sign-off of the revision that BUILD and CONFIG name, and the own scripts on
# its routed netlist and final layout
signoff-base: all final views-$(REVISION) $(LAST_NETLIST)
	$(MAKE) --no-print-directory scan-check reset-check SCAN_NETLIST=$(LAST_NETLIST) RESET_NETLIST=$(LAST_NETLIST)
	$(MAKE) --no-print-directory clock-slew-check
	python3 scripts/check_topmetal2.py $(FINAL_GDS) --top $(TOP)
	python3 scripts/check_floorplan.py --final --settings flow/settings.tcl $(FINAL_DEF) --gds $(FINAL_GDS) --top $(TOP) \
	  | tee $(BUILD)/final/floorplan_check.txt
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff

clean:
	rm -rf $(STAMPS) $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/sim \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/signoff \
	  $(BUILD)/signoff_bench $(BUILD)/early $(BUILD)/equiv $(BUILD)/floorplan_check

# A stamp holds the sums of a stage's inputs, the tools' versions and the
# stage's settings. It is rewritten only when one of them changes, so a stage
# reruns on new content and never on a new date.
VERSIONS := $(shell { $(TOOL_VERSIONS); signoff --version; } 2>&1 | sha256sum)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo 'versions $(VERSIONS)'; echo '$(1)' | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(STAMPS)/synth.sha256: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE) $(SYNTH_THREADS))

# the fitter region's members, read from the synthesized netlist
REGION_UNITS := u_fitter. u_fitter_gate. u_link_out. u_link_reset.
REGION_CELLS := $(BUILD)/floorplan/region_cells.txt

$(STAMPS)/region.sha256: $(SYNTH_NETLIST) scripts/region_cells.py FORCE
	$(call stamp,$(REGION_UNITS))

$(REGION_CELLS): $(STAMPS)/region.sha256
	mkdir -p $(@D)
	python3 scripts/region_cells.py --netlist $(SYNTH_NETLIST) $(REGION_UNITS:%=--prefix %) --port '^cand_' --out $@.new
	mv $@.new $@

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) $(REGION_CELLS) $(FLOW_SCRIPTS) tools/tools.mk FORCE
	$(call stamp,$(PNR_FLAGS))

$(STAMPS)/pdn.sha256: $(FLOORPLAN_DB) $(FLOW_SCRIPTS) tools/tools.mk FORCE
	$(call stamp,$(PNR_FLAGS))

$(STAMPS)/place.sha256: $(PDN_DB) $(FLOW_SCRIPTS) $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,$(PNR_FLAGS))

$(STAMPS)/sim.sha256: $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS) $(shell find $(BENCH_DATA) -type f 2>/dev/null) tools/tools.mk FORCE
	$(call stamp,$(SIM_TEST) $(SIM_SEED))

$(STAMPS)/equiv.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/remove_port.py tools/tools.mk FORCE
	$(call stamp,$(EQUIV_WALL_S))

$(STAMPS)/bench.sha256: $(DESIGN_JSON) $(CONFIG) signoff/$(TOP).limits.toml $(RTL_FILES) $(BENCH_FILES) \
  $(shell find $(BENCH_DATA) -type f 2>/dev/null) FORCE
	$(call stamp)

$(STAMPS)/early.sha256: $(PLACE_DEF) $(DESIGN_JSON) $(CONFIG) signoff/$(TOP).limits.toml $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(call stamp)

$(STAMPS)/floorplan_check.sha256: $(PLACE_DEF) scripts/check_floorplan.py $(FLOW_SCRIPTS) FORCE
	$(call stamp)

# sign-off groups that CI runs, coverage and mutants included; a FAIL exits 1
$(BUILD)/signoff_bench/report.json: $(STAMPS)/bench.sha256
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(@D)

$(BUILD)/early/report.json: $(STAMPS)/early.sha256
	signoff run $(CONFIG) --early $(PLACE_DEF) -j 4 --out $(@D)

$(BUILD)/floorplan_check/report.txt: $(STAMPS)/floorplan_check.sha256
	mkdir -p $(@D)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl $(PLACE_DEF) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

FORCE:

# every clock net of the last layout within the flow's slew target at the slow corner
.PHONY: clock-slew-check

clock-slew-check: $(LAST_DB) scripts/clock_slew.py
	python3 scripts/clock_slew.py --settings flow/settings_backend.tcl $(REVISION)=$(BUILD)/$(LAST_STAGE)/clock_slew.rpt \
	  | tee $(BUILD)/$(LAST_STAGE)/clock_slew_check.txt

# scan shift through every chain of the placed netlist, and a four-state reset
# run on the RTL and the placed netlist
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_NETLIST ?= $(PLACE_NETLIST)
RESET_NETLIST ?= $(PLACE_NETLIST)
SCAN_BENCH := tests/scan/scan_shift_tb.sv
RESET_BENCH := tests/reset_x/reset_x_tb.sv

.PHONY: scan-check reset-check clean-checks

scan-check: $(BUILD)/scan_check/report.txt
reset-check: $(BUILD)/reset_check/report.txt

$(STAMPS)/scan_check.sha256: $(SCAN_NETLIST) $(SCAN_BENCH) scripts/scan_shift.py tools/tools.mk FORCE
	$(call stamp,$(SCAN_SIM))

$(STAMPS)/reset_check.sha256: $(RTL_FILES) $(RESET_NETLIST) $(RESET_BENCH) scripts/reset_check.py scripts/scan_shift.py \
  tools/tools.mk FORCE
	$(call stamp,$(RESET_SIM))

# a failed check leaves its log, since make removes the report
$(BUILD)/scan_check/report.txt: $(STAMPS)/scan_check.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --bench $(SCAN_BENCH) --simulator "$(SCAN_SIM)" --out $(@D) > $(@D)/check.log 2>&1 \
	  || { tail -30 $(@D)/check.log; exit 1; }

$(BUILD)/reset_check/report.txt: $(STAMPS)/reset_check.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/reset_check.py --rtl $(RTL_FILES) --netlist $(RESET_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --bench $(RESET_BENCH) --simulator "$(RESET_SIM)" --out $(@D) > $(@D)/check.log 2>&1 \
	  || { tail -30 $(@D)/check.log; exit 1; }

CI_STEPS += scan-check reset-check

clean: clean-checks

clean-checks:
	rm -rf $(BUILD)/scan_check $(BUILD)/reset_check $(STAMPS)/scan_check.sha256 $(STAMPS)/reset_check.sha256

# every hit's last bank write against the latency limit, on the RTL
LATENCY_BENCH := tests/latency/vote_latency_tb.sv

.PHONY: latency-check clean-latency

latency-check: $(BUILD)/vote_latency/report.txt

$(STAMPS)/vote_latency.sha256: $(RTL_FILES) $(LATENCY_BENCH) scripts/vote_latency.py $(CELL_MODELS) $(MACRO_MODELS) \
  tools/tools.mk FORCE
	$(call stamp,$(LATENCY_SIM))

$(BUILD)/vote_latency/report.txt: $(STAMPS)/vote_latency.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/vote_latency.py --rtl $(RTL_FILES) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --bench $(LATENCY_BENCH) --simulator "$(LATENCY_SIM)" --out $(@D) > $(@D)/check.log 2>&1 \
	  || { tail -30 $(@D)/check.log; exit 1; }

CI_STEPS += latency-check

clean: clean-latency

clean-latency:
	rm -rf $(BUILD)/vote_latency $(STAMPS)/vote_latency.sha256

all: latency-check

# every word on the link after a core reset alone against the words written
# before it, with the skew of the reset tree modelled, on the RTL
RESET_SKEW_BENCH := tests/reset_skew/reset_skew_tb.sv

.PHONY: reset-skew-check clean-reset-skew

reset-skew-check: $(BUILD)/reset_skew/report.txt

$(STAMPS)/reset_skew.sha256: $(RTL_FILES) $(RESET_SKEW_BENCH) scripts/reset_skew.py $(CELL_MODELS) $(MACRO_MODELS) \
  tools/tools.mk FORCE
	$(call stamp,$(RESET_SKEW_SIM))

$(BUILD)/reset_skew/report.txt: $(STAMPS)/reset_skew.sha256
	rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/reset_skew.py --rtl $(RTL_FILES) --models $(CELL_MODELS) $(MACRO_MODELS) \
	  --bench $(RESET_SKEW_BENCH) --simulator "$(RESET_SKEW_SIM)" --out $(@D) > $(@D)/check.log 2>&1 \
	  || { tail -30 $(@D)/check.log; exit 1; }

CI_STEPS += reset-skew-check

clean: clean-reset-skew

clean-reset-skew:
	rm -rf $(BUILD)/reset_skew $(STAMPS)/reset_skew.sha256

# clock tree, routing and the final views
# the netlist patch: the new logic in front of every register input that the
# final revision changes or adds
SCAN_TWIN_PAIRS := sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2

# units whose RTL the final revision leaves unchanged
ECO_TRUSTED_UNITS := g_lane[ u_broadcast.

$(STAMPS)/eco_patch.sha256: $(ECO_START_NETLIST) $(SYNTH_NETLIST) scripts/eco_patch.py scripts/eco_diff.py FORCE
	$(call stamp,$(SCAN_TWIN_PAIRS) $(REGION_UNITS) $(ECO_TRUSTED_UNITS))

$(ECO_PATCH): $(STAMPS)/eco_patch.sha256
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --liberty $(CELL_LIB_SLOW) --old $(ECO_START_NETLIST) --new $(SYNTH_NETLIST) \
	  $(SCAN_TWIN_PAIRS:%=--twin %) $(REGION_UNITS:%=--region-prefix %) $(ECO_TRUSTED_UNITS:%=--trusted-unit '%') \
	  --out $@.new | tee $(@D)/patch.log
	mv $@.new $@

$(STAMPS)/eco.sha256: $(ECO_PATCH) $(ECO_START_DB) flow/eco.tcl flow/region.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,$(BACKEND_FLAGS))

# revision 3's start: the final revision's last database
METAL_START_DB := build/veto/fix/$(TOP).odb

$(STAMPS)/metal.sha256: $(METAL_START_DB) flow/metal_eco.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,$(BACKEND_FLAGS))

$(STAMPS)/cts.sha256: $(PLACE_DB) flow/cts.tcl flow/clock_balance.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,$(BACKEND_FLAGS) $(CTS_TOOL_ARGS))

$(STAMPS)/route.sha256: $(CTS_DB) flow/route.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(call stamp,$(BACKEND_FLAGS))

$(STAMPS)/final.sha256: $(LAST_DEF) scripts/merge_gds.py $(STREAM_LEFS) $(STREAM_GDS) FORCE
	$(call stamp)

# the final DEF is the routed one; the GDS is that DEF with the kit's cell and macro layouts
$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/final.sha256
	mkdir -p $(@D)
	cp $(LAST_DEF) $(FINAL_DEF)
	python3 scripts/merge_gds.py --def $(FINAL_DEF) --top $(TOP) --map $(STREAM_PLATFORM)/sg13g2.map \
	  $(STREAM_LEFS:%=--lef %) $(STREAM_GDS:%=--gds %) --out $(FINAL_GDS) > $(@D)/merge.log 2>&1 \
	  || { tail -20 $(@D)/merge.log; exit 1; }

# hand-off views of the base and the final revision
include views.mk

# final revision: the shower veto as patches on a copy of the base revision's
# sources, built by the same rules in a build folder of its own
VETO_BUILD := build/veto
VETO_SOURCES := $(VETO_BUILD)/src
VETO_PATCHES := eco/veto_rtl.patch eco/veto_tests.patch
VETO_COPIED := rtl tb model tests
# the final revision's layout: the ECO on the base revision's routed database;
# VETO_LAYOUT=full places and routes it again on the base floorplan instead
VETO_LAYOUT := eco
VETO_MAKE = $(MAKE) --no-print-directory BUILD=$(VETO_BUILD) DESIGN_JSON=design_veto.json CONFIG=signoff/$(TOP)_veto.toml \
  REVISION=veto LAYOUT=$(VETO_LAYOUT)

.PHONY: veto-sources signoff-veto

veto-sources: $(VETO_SOURCES)/applied

VETO_CASE_GENERATORS := model/gen_cases.py model/gen_veto_cases.py

$(STAMPS)/veto_sources.sha256: $(VETO_PATCHES) $(shell find $(VETO_COPIED) -type f) FORCE
	$(call stamp,$(VETO_COPIED) $(VETO_CASE_GENERATORS))

# the final revision's cases come from its patched model and generators
$(VETO_SOURCES)/applied: $(STAMPS)/veto_sources.sha256
	rm -rf $(VETO_SOURCES) && mkdir -p $(VETO_SOURCES)
	cp -r $(VETO_COPIED) $(VETO_SOURCES)/
	for patch in $(VETO_PATCHES); do patch -p1 -s -N -d $(VETO_SOURCES) < $$patch || exit 1; done
	cd $(VETO_SOURCES) && for generator in $(VETO_CASE_GENERATORS); do python3 $$generator > /dev/null || exit 1; done
	sha256sum $(VETO_PATCHES) > $@

# formal proof that mutant 101 of the final revision equals the design
include proofs/proofs.mk

# any target of the final revision: make veto-route, veto-bench, veto-views
veto-%: $(VETO_SOURCES)/applied $(LAST_DB) $(SYNTH_NETLIST)
	$(VETO_MAKE) $*

# targets of the final revision that need no layout
.PHONY: veto-bench veto-sim veto-synth
veto-bench veto-sim veto-synth: $(VETO_SOURCES)/applied
	$(VETO_MAKE) $(@:veto-%=%)

CI_STEPS += veto-bench

# The final revision's layout is built once, ahead of its own sign-off and of
# revision 3's, which starts from it; the frozen outline and pins are compared
# with the base revision's final layout.
.PHONY: veto-layout
veto-layout: $(VETO_SOURCES)/applied $(LAST_DB) $(SYNTH_NETLIST)
	$(VETO_MAKE) final

signoff-veto: veto-layout $(FINAL_DEF)
	$(VETO_MAKE) signoff-base SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# revision 3: a change of the metal layers alone on the final revision's
# routed database, with its RTL and tests as patches on the final revision's
R3_BUILD := build/r3
R3_SOURCES := $(R3_BUILD)/src
R3_PATCHES := $(VETO_PATCHES) eco/r3_rtl.patch eco/r3_tests.patch
R3_CASE_GENERATORS := $(VETO_CASE_GENERATORS) model/gen_r3_cases.py
R3_MAKE = $(MAKE) --no-print-directory BUILD=$(R3_BUILD) DESIGN_JSON=design_r3.json CONFIG=signoff/$(TOP)_r3.toml \
  REVISION=r3 LAYOUT=metal LAST_STAGE=route

.PHONY: r3-sources signoff-r3 r3-bench r3-sim r3-synth

r3-sources: $(R3_SOURCES)/applied

$(STAMPS)/r3_sources.sha256: $(R3_PATCHES) $(shell find $(VETO_COPIED) -type f) FORCE
	$(call stamp,$(VETO_COPIED) $(R3_CASE_GENERATORS))

$(R3_SOURCES)/applied: $(STAMPS)/r3_sources.sha256
	rm -rf $(R3_SOURCES) && mkdir -p $(R3_SOURCES)
	cp -r $(VETO_COPIED) $(R3_SOURCES)/
	for patch in $(R3_PATCHES); do patch -p1 -s -N -d $(R3_SOURCES) < $$patch || exit 1; done
	cd $(R3_SOURCES) && for generator in $(R3_CASE_GENERATORS); do python3 $$generator > /dev/null || exit 1; done
	sha256sum $(R3_PATCHES) > $@

# any target of revision 3; its layout starts from the final revision's
r3-%: $(R3_SOURCES)/applied
	$(MAKE) --no-print-directory veto-final
	$(R3_MAKE) $*

r3-bench r3-sim r3-synth: $(R3_SOURCES)/applied
	$(R3_MAKE) $(@:r3-%=%)

CI_STEPS += r3-bench

signoff-r3: $(R3_SOURCES)/applied veto-layout
	$(R3_MAKE) signoff-base SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# the 130 MHz grade: revision 3's function with its own revision byte, laid
# out in full from the floorplan at 7.692 ns with constraints of its own, in
# the base revision's outline and pins
F130_BUILD := build/f130
F130_SOURCES := $(F130_BUILD)/src
F130_PATCHES := $(R3_PATCHES) eco/f130_rtl.patch eco/f130_tests.patch
F130_FUNC_SDC := constraints/func_f130.sdc
F130_SHIFT_SDC := constraints/shift_f130.sdc
F130_MAKE = $(MAKE) --no-print-directory BUILD=$(F130_BUILD) DESIGN_JSON=design_f130.json CONFIG=signoff/$(TOP)_f130.toml \
  REVISION=f130 LAYOUT=full FUNC_SDC=$(F130_FUNC_SDC) SHIFT_SDC=$(F130_SHIFT_SDC)

.PHONY: f130-sources signoff-f130 f130-bench f130-sim f130-synth

f130-sources: $(F130_SOURCES)/applied

$(STAMPS)/f130_sources.sha256: $(F130_PATCHES) $(shell find $(VETO_COPIED) -type f) FORCE
	$(call stamp,$(VETO_COPIED) $(R3_CASE_GENERATORS))

$(F130_SOURCES)/applied: $(STAMPS)/f130_sources.sha256
	rm -rf $(F130_SOURCES) && mkdir -p $(F130_SOURCES)
	cp -r $(VETO_COPIED) $(F130_SOURCES)/
	for patch in $(F130_PATCHES); do patch -p1 -s -N -d $(F130_SOURCES) < $$patch || exit 1; done
	cd $(F130_SOURCES) && for generator in $(R3_CASE_GENERATORS); do python3 $$generator > /dev/null || exit 1; done
	sha256sum $(F130_PATCHES) > $@

# any target of the 130 MHz grade, such as f130-place or f130-views
f130-%: $(F130_SOURCES)/applied
	$(F130_MAKE) $*

f130-bench f130-sim f130-synth: $(F130_SOURCES)/applied
	$(F130_MAKE) $(@:f130-%=%)

CI_STEPS += f130-bench f130-pin-check

# the frozen outline and pins are compared with the base revision's final layout
signoff-f130: $(F130_SOURCES)/applied $(FINAL_DEF)
	$(F130_MAKE) signoff-base SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# the timing plan: the worst setup path into each unit, at placement with
# ideal clocks and global-route estimates, and on the last layout with its
# tree and extracted parasitics
TIMING_PLAN := $(BUILD)/timing_plan
TIMING_PLAN_ENV = BUILD_DIR=$(BUILD) FUNC_SDC=$(FUNC_SDC) PNR_THREADS=$(PNR_THREADS)

.PHONY: timing-plan timing-plan-place

timing-plan-place: $(TIMING_PLAN)/place.tsv
timing-plan: timing-plan-place $(TIMING_PLAN)/$(LAST_STAGE).tsv

$(TIMING_PLAN)/place.tsv: $(PLACE_STAMP) flow/unit_paths.tcl | $(PLACE_DB)
	mkdir -p $(@D)
	$(TIMING_PLAN_ENV) UNIT_DB=$(PLACE_DB) UNIT_STAGE=place UNIT_OUT=$@ $(call run_pnr,flow/unit_paths.tcl,$(@D)/place.log)

$(TIMING_PLAN)/$(LAST_STAGE).tsv: $(LAST_DB) flow/unit_paths.tcl
	mkdir -p $(@D)
	$(TIMING_PLAN_ENV) UNIT_DB=$(LAST_DB) UNIT_STAGE=$(LAST_STAGE) UNIT_SPEF=$(BUILD)/$(LAST_STAGE)/$(TOP) UNIT_OUT=$@ \
	  $(call run_pnr,flow/unit_paths.tcl,$(@D)/$(LAST_STAGE).log)

# power by group and by unit from a sign-off run's instance table and activity;
# POWER_OUT names the run, by default the revision's own sign-off
POWER_OUT := $(BUILD)/signoff
POWER_TABLES := $(BUILD)/power_breakdown

.PHONY: power-breakdown power-report power-idle veto-power-idle

power-breakdown:
	mkdir -p $(POWER_TABLES)
	python3 scripts/power_breakdown.py $(POWER_OUT) --out $(POWER_TABLES)

# the flow's report_power on its last database, or on POWER_DB, with the
# typical parasitics and the activity of the sign-off run in POWER_OUT;
# POWER_LIBS replaces the kit's typical views
POWER_DB := $(LAST_DB)
POWER_LIBS :=

power-report: $(POWER_DB) flow/power_report.tcl
	mkdir -p $(BUILD)/power_report
	POWER_DB=$(POWER_DB) POWER_SIGNOFF=$(POWER_OUT) POWER_LIBS="$(POWER_LIBS)" POWER_REPORT=$(BUILD)/power_report/report.json \
	  $(call run_pnr,flow/power_report.tcl,$(BUILD)/power_report/power.log)
	grep -A12 '^Group' $(BUILD)/power_report/power.log

# sign-off's power on the idle run, and its breakdown. POWER_LAYOUT names a
# whole build folder, such as a release's, whose synthesized netlist and final
# layout are copied into BUILD first; each revision takes its own sub-folder
# of it. Without it the revision's own final layout is used.
IDLE_CONFIG = $(CONFIG:%.toml=%_idle.toml)
POWER_LAYOUT :=
IDLE_SOURCE = $(POWER_LAYOUT)$(patsubst build%,%,$(BUILD))

ifeq ($(POWER_LAYOUT),)
power-idle: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
else
power-idle:
	mkdir -p $(BUILD)/synth $(BUILD)/final
	cp $(IDLE_SOURCE)/synth/$(TOP).v $(SYNTH_NETLIST)
	cp $(IDLE_SOURCE)/final/$(TOP).def $(FINAL_DEF)
	cp $(IDLE_SOURCE)/final/$(TOP).gds $(FINAL_GDS)
endif
	signoff run $(IDLE_CONFIG) --only power -j 4 --out $(BUILD)/signoff_idle
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(BUILD)/signoff_idle POWER_TABLES=$(BUILD)/power_breakdown_idle

veto-power-idle: $(VETO_SOURCES)/applied
	$(VETO_MAKE) power-idle

# The flow's worst setup and hold slack of the last layout, with the cells
# timed by the kit's Liberty and by the flow platform's, in one run for each
# view, corner and mode. The database and its parasitics are read where they
# lie, so the check never starts a layout, and a missing one fails it.
LIBERTY_CHECK := $(BUILD)/liberty_check
LIBERTY_CHECK_NAMES := $(foreach view,kit platform,$(foreach corner,slow fast,$(foreach mode,func shift,$(view)_$(corner)_$(mode))))
LIBERTY_CHECK_RUNS := $(LIBERTY_CHECK_NAMES:%=$(LIBERTY_CHECK)/runs/%.tsv)
LIBERTY_CHECK_SPEFS := $(BUILD)/$(LAST_STAGE)/$(TOP)_slow.spef $(BUILD)/$(LAST_STAGE)/$(TOP)_fast.spef
LIBERTY_CHECK_SIGNOFF := $(wildcard $(BUILD)/signoff/report.json)
liberty_run = $(word $(1),$(subst _, ,$*))

.PHONY: liberty-check veto-liberty-check r3-liberty-check

liberty-check: $(LIBERTY_CHECK)/liberty_check.tsv

$(LIBERTY_CHECK_SPEFS):
	@echo "$@: no parasitics, which the layout's last stage writes"; exit 1

$(LIBERTY_CHECK)/runs/%.tsv: flow/liberty_check.tcl flow/settings.tcl flow/settings_backend.tcl $(FUNC_SDC) $(SHIFT_SDC) \
  $(LIBERTY_CHECK_SPEFS)
	mkdir -p $(@D)
	test -s $(LAST_DB) || { echo "$(LAST_DB): no layout"; exit 1; }
	LIBERTY_CHECK_VIEW=$(call liberty_run,1) LIBERTY_CHECK_CORNER=$(call liberty_run,2) LIBERTY_CHECK_MODE=$(call liberty_run,3) \
	LIBERTY_CHECK_DB=$(LAST_DB) LIBERTY_CHECK_SPEF=$(BUILD)/$(LAST_STAGE)/$(TOP)_$(call liberty_run,2).spef \
	LIBERTY_CHECK_SDC=$(if $(filter shift,$(call liberty_run,3)),$(SHIFT_SDC),$(FUNC_SDC)) LIBERTY_CHECK_OUT=$@ \
	  $(call run_pnr,flow/liberty_check.tcl,$(@:.tsv=.log))

$(LIBERTY_CHECK)/liberty_check.tsv: $(LIBERTY_CHECK_RUNS) scripts/liberty_table.py $(LIBERTY_CHECK_SIGNOFF)
	python3 scripts/liberty_table.py $(LIBERTY_CHECK_RUNS) \
	  $(LIBERTY_CHECK_SIGNOFF:%=--signoff % --signoff-def $(FINAL_DEF) --def $(LAST_DEF)) --out $@ | tee $(@D)/summary.txt

# The pattern rules of the final revision and revision 3 first bring the base
# revision's layout up to date, which reruns its stages after any change of a
# flow script. These two read their layouts as they lie.
veto-liberty-check:
	$(VETO_MAKE) liberty-check

r3-liberty-check:
	$(R3_MAKE) liberty-check
