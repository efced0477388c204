# hand-off views of each revision, from its routed layout in its own build folder
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)

# the kit's timing views of one corner
# the macros have no m40C view, so the fast corner takes their m55C one
corner_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(MACROS:%=$(KIT)/sg13g2_sram/lib/%_$(subst m40C,m55C,$(1)).lib)

# ns, the rounding of the written budgets
VIEW_SLACK_TOLERANCE := 0.001

.PHONY: views clean-views

# views_revision NAME BUILD: the views of the layout in BUILD, in BUILD/views
define views_revision
.PHONY: views-$(1) clean-views-$(1)

views: views-$(1)

views-$(1): $(2)/views/$(TOP).lef $(2)/views/$(TOP).v $(2)/views/$(TOP).gds \
  $(VIEW_CORNERS:%=$(2)/views/$(TOP)_%.spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(2)/views/$(TOP)_$(mode)_%.lib) \
    $(VIEW_CORNERS:%=$(2)/views/$(TOP)_$(mode)_%.sdc) \
    $(VIEW_CORNERS:%=$(2)/views/work/$(mode)_%.ports) \
    $(VIEW_CORNERS:%=$(2)/views/work/$(mode)_%.sdc_check) \
    $(VIEW_CORNERS:%=$(2)/views/work/$(mode)_%.budgets))

$(2)/stamps/views.sha256: $(LAST_DB) $(2)/final/$(TOP).def $(2)/final/$(TOP).gds \
  flow/views.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) scripts/lef_overlap.py scripts/view_sdc.py \
  scripts/check_view_sdc.tcl $(TECH_LEF) views.mk tools/tools.mk FORCE
	$$(call stamp,$(VIEW_FLAGS) $(VIEW_CORNERS) $(VIEW_MODES) $(VIEW_SLACK_TOLERANCE))

$(2)/views/work/$(TOP)_abstract.lef $(2)/views/$(TOP).v &: $(2)/stamps/views.sha256
	mkdir -p $(2)/views/work
	BUILD_DIR=$(2) VIEWS_DIR=$(2)/views VIEW_STEP=abstract $$(call run_views,$(2)/views/work/abstract.log)
	test -s $(2)/views/work/$(TOP)_abstract.lef && test -s $(2)/views/$(TOP).v

$(2)/views/$(TOP).gds: $(2)/stamps/views.sha256
	mkdir -p $$(@D)
	cp $(2)/final/$(TOP).gds $$@

# the overlap shape marks the L, and the abstract must load over the kit's
# technology LEF with the DEF's die and pins
$(2)/views/$(TOP).lef: $(2)/views/work/$(TOP)_abstract.lef
	python3 scripts/lef_overlap.py --settings flow/settings.tcl --def $(2)/final/$(TOP).def $$< $$@.new \
	  > $(2)/views/work/lef_overlap.log || { cat $(2)/views/work/lef_overlap.log; exit 1; }
	openroad -no_splash -exit <(printf '%s\n' 'read_lef $(TECH_LEF)' 'read_lef $$@.new' \
	  'set master [[ord::get_db] findMaster $(TOP)]' \
	  'puts "$(TOP): [ord::dbu_to_microns [$$$$master getWidth]] x [ord::dbu_to_microns [$$$$master getHeight]] um, [llength [$$$$master getMTerms]] pins"') \
	  > $(2)/views/work/lef_load.log 2>&1 || { cat $(2)/views/work/lef_load.log; exit 1; }
	cat $(2)/views/work/lef_overlap.log
	tail -1 $(2)/views/work/lef_load.log
	mv $$@.new $$@

clean-views: clean-views-$(1)

clean-views-$(1):
	rm -rf $(2)/views $(2)/stamps/views.sha256
endef

# views_corner BUILD CORNER: the parasitics
define views_corner
$(1)/views/$(TOP)_$(2).spef: $(1)/stamps/views.sha256
	mkdir -p $(1)/views/work
	BUILD_DIR=$(1) VIEWS_DIR=$(1)/views VIEW_STEP=parasitics VIEW_CORNER=$(2) \
	  $$(call run_views,$(1)/views/work/$(2).log)
	test -s $$@
endef

# views_mode BUILD CORNER MODE: the budgets, the SDC, the timing model and
# their checks
define views_mode
$(1)/views/work/$(3)_$(2).arrival: $(1)/views/$(TOP)_$(2).spef
	BUILD_DIR=$(1) VIEWS_DIR=$(1)/views VIEW_STEP=budgets VIEW_CORNER=$(2) VIEW_MODE=$(3) MODE_SDC=$(MODE_SDC_$(3)) \
	  $$(call run_views,$(1)/views/work/$(3)_$(2)_budgets.log)
	test -s $$@

$(1)/views/$(TOP)_$(3)_$(2).sdc: $(1)/views/work/$(3)_$(2).arrival
	python3 scripts/view_sdc.py --sdc $(MODE_SDC_$(3)) --arrival $$< --corner $(2) --out $$@.new
	mv $$@.new $$@

# A timing model counts the driving cell of the clock port into every arc, so
# it is written from a copy of the SDC without driving cells.
$(1)/views/work/$(3)_$(2)_model.sdc: $(1)/views/$(TOP)_$(3)_$(2).sdc
	grep -v '^set_driving_cell' $$< > $$@.new
	mv $$@.new $$@

$(1)/views/$(TOP)_$(3)_$(2).lib: $(1)/views/work/$(3)_$(2)_model.sdc
	BUILD_DIR=$(1) VIEWS_DIR=$(1)/views VIEW_STEP=model VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC=$$< \
	  $$(call run_views,$(1)/views/work/$(3)_$(2)_model.log)
	test -s $$@

# each timing model is read by the timer, and its ports are the abstract's
# signal pins
$(1)/views/work/$(3)_$(2).ports: $(1)/views/$(TOP)_$(3)_$(2).lib $(1)/views/$(TOP).lef
	sta -no_splash -exit <(printf '%s\n' 'read_liberty $$<' \
	  'foreach pin [get_lib_pins $(TOP)_$(3)_$(2)/$(TOP)/*] {' \
	  '  if {![$$$$pin is_bus]} { puts "port [get_name $$$$pin] [get_property $$$$pin direction]" }' '}') \
	  > $(1)/views/work/$(3)_$(2).sta.log 2>&1 || { cat $(1)/views/work/$(3)_$(2).sta.log; exit 1; }
	awk '$$$$1 == "port" { print $$$$2, $$$$3 }' $(1)/views/work/$(3)_$(2).sta.log | sort > $$@.new
	diff <(cut -d' ' -f1 $$@.new) <(awk '$$$$1 == "PIN" && $$$$2 != "VDD" && $$$$2 != "VSS" { print $$$$2 }' $(1)/views/$(TOP).lef | sort)
	echo "$(TOP)_$(3)_$(2).lib: $$$$(wc -l < $$@.new) ports, as the abstract's signal pins"
	mv $$@.new $$@

# The written budgets must give every port the slack of the mode's own
# constraints, to within their rounding.
$(1)/views/work/$(3)_$(2).slacks: $(1)/views/$(TOP)_$(3)_$(2).sdc
	BUILD_DIR=$(1) VIEWS_DIR=$(1)/views VIEW_STEP=verify VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_SDC=$$< \
	  $$(call run_views,$(1)/views/work/$(3)_$(2)_verify.log)
	test -s $$@

$(1)/views/work/$(3)_$(2).budgets: $(1)/views/work/$(3)_$(2).slacks $(1)/views/work/$(3)_$(2).arrival
	python3 scripts/view_sdc.py --sdc $(MODE_SDC_$(3)) --arrival $(1)/views/work/$(3)_$(2).arrival --corner $(2) \
	  --slacks $$< --tolerance $(VIEW_SLACK_TOLERANCE) > $$@.new || { cat $$@.new; exit 1; }
	echo "$(TOP)_$(3)_$(2).sdc: $$$$(head -1 $$@.new)"
	mv $$@.new $$@

# The SDC must stand alone: it names no file and no helper, and it loads in
# the timer with the view netlist and the kit's Liberty without a warning or
# an error.
$(1)/views/work/$(3)_$(2).sdc_check: $(1)/views/$(TOP)_$(3)_$(2).sdc $(1)/views/$(TOP).v $(1)/views/$(TOP)_$(2).spef
	! grep -nE '(^|[[:space:];[])(source|at_mean_arrival|mean_clock_arrival)([[:space:]]|$$$$)|::clock_' $$<
	VIEW_LIBS="$(call corner_libs,$(2))" VIEW_NETLIST=$(1)/views/$(TOP).v VIEW_TOP=$(TOP) VIEW_SDC=$$< \
	  VIEW_SPEF=$(1)/views/$(TOP)_$(2).spef sta -no_splash -exit scripts/check_view_sdc.tcl > $$@.new 2>&1 \
	  || { cat $$@.new; exit 1; }
	! grep -iE 'warning|error' $$@.new
	grep -q '^worst slack min' $$@.new || { cat $$@.new; exit 1; }
	echo "$(TOP)_$(3)_$(2).sdc loads alone: $$$$(grep '^worst slack' $$@.new | tr '\n' ' ')"
	mv $$@.new $$@
endef

# Each make call builds the views of its own revision: the final revision's
# build runs with BUILD and REVISION set to its own, and the base revision's
# views target calls it for the final revision's views too.
$(eval $(call views_revision,$(REVISION),$(BUILD)))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call views_corner,$(BUILD),$(corner)))\
  $(foreach mode,$(VIEW_MODES),$(eval $(call views_mode,$(BUILD),$(corner),$(mode)))))

ifeq ($(REVISION),base)
views: veto-views-veto
endif

clean: clean-views

# Pin tables of the integration notes, from the base revision's final DEF as
# it stands, since the final revision keeps its pins. The DEF is no
# prerequisite, so that the tables never start a layout run.
.PHONY: integration-pins

integration-pins:
	python3 scripts/pin_table.py --settings flow/settings.tcl --def build/final/$(TOP).def --out doc/integration_pins.rst

# A level's placed pins against the integration notes' table, which comes from
# the base revision's final DEF. The first line names the DEF and is left out.
.PHONY: pin-check
PIN_CHECK_DEF := $(PLACE_DEF)

pin-check: $(BUILD)/pin_check/report.txt

$(BUILD)/pin_check/report.txt: $(PIN_CHECK_DEF) scripts/pin_table.py doc/integration_pins.rst
	mkdir -p $(@D)
	python3 scripts/pin_table.py --settings flow/settings.tcl --def $(PIN_CHECK_DEF) --out $(@D)/pins.rst
	diff <(tail -n +2 $(@D)/pins.rst) <(tail -n +2 doc/integration_pins.rst) > $(@D)/difference.txt \
	  || { head -20 $(@D)/difference.txt; echo "$(PIN_CHECK_DEF): pins differ from doc/integration_pins.rst"; exit 1; }
	echo "$(PIN_CHECK_DEF): $$(grep -c '^   \* - ``' $(@D)/pins.rst) table rows equal doc/integration_pins.rst" | tee $@

# the macros' origins and orientations against another layout, such as a
# release's final DEF (MACRO_BEFORE); fails where one differs
.PHONY: macro-origins
MACRO_BEFORE :=

macro-origins:
	test -n "$(MACRO_BEFORE)" || { echo "MACRO_BEFORE names the DEF to compare with"; exit 1; }
	python3 scripts/macro_origins.py $(MACRO_BEFORE) build/final/$(TOP).def
