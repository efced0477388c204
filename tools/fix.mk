# the final revision's fix stage on its routed database, and its netlist
ifeq ($(REVISION),veto)
FIX_DB := $(BUILD)/fix/$(TOP).odb
FIX_DEF := $(BUILD)/fix/$(TOP).def

$(STAMPS)/fix.sha256: $(ROUTE_DB) flow/fix.tcl $(BACKEND_SETTINGS) $(FUNC_SDC) tools/fix.mk FORCE
	$(call stamp,$(BACKEND_FLAGS))

$(FIX_DB) $(FIX_DEF) &: $(STAMPS)/fix.sha256
	mkdir -p $(BUILD)/fix
	$(BACKEND_ENV) $(PNR) $(BACKEND_FLAGS) -log $(BUILD)/fix/fix.log flow/fix.tcl > /dev/null || { tail -20 $(BUILD)/fix/fix.log; exit 1; }
	test -s $(FIX_DB) && test -s $(FIX_DEF)

$(BUILD)/fix/$(TOP).v: $(STAMPS)/fix.sha256 | $(FIX_DB)
	NETLIST_DB=$(FIX_DB) NETLIST_OUT=$@ $(call run_pnr,tools/write_netlist.tcl,$(@D)/netlist.log)
endif
