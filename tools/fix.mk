# the fix stage on the routed database, in two rounds, since a repair's new
# wires are judged only once extracted; and its netlist
FIX_DB := $(BUILD)/fix/$(TOP).odb
FIX_DEF := $(BUILD)/fix/$(TOP).def
# an ECO's patch cells, which the fix stage repairs for setup
ifeq ($(LAYOUT),eco)
FIX_PATCH_CELLS := $(BUILD)/eco/patch_cells.txt
else
FIX_PATCH_CELLS :=
endif

$(STAMPS)/fix.sha256: $(ROUTE_DB) $(FIX_PATCH_CELLS) flow/fix.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/fix.mk FORCE
	$(call stamp,$(BACKEND_FLAGS))

$(FIX_DB) $(FIX_DEF) &: $(STAMPS)/fix.sha256
	mkdir -p $(BUILD)/fix/round1
	$(BACKEND_ENV) FIX_PATCH_CELLS=$(FIX_PATCH_CELLS) FIX_FROM=route FIX_TO=fix/round1 $(PNR) $(BACKEND_FLAGS) -log $(BUILD)/fix/round1/fix.log flow/fix.tcl > /dev/null \
	  || { tail -20 $(BUILD)/fix/round1/fix.log; exit 1; }
	$(BACKEND_ENV) FIX_PATCH_CELLS=$(FIX_PATCH_CELLS) FIX_FROM=fix/round1 FIX_TO=fix $(PNR) $(BACKEND_FLAGS) -log $(BUILD)/fix/fix.log flow/fix.tcl > /dev/null \
	  || { tail -20 $(BUILD)/fix/fix.log; exit 1; }
	test -s $(FIX_DB) && test -s $(FIX_DEF)

$(BUILD)/fix/$(TOP).v: $(STAMPS)/fix.sha256 | $(FIX_DB)
	NETLIST_DB=$(FIX_DB) NETLIST_OUT=$@ $(call run_pnr,tools/write_netlist.tcl,$(@D)/netlist.log)
