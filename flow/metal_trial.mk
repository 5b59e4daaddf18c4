# metal-only trial on a copy of the routed layout
# Spares take over a few gates of the stub selector and the latency ring by wiring alone. The result is
# checked against the routed layout, and is not released.
METAL_DIR := build/metal_trial
METAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/watton_sf/metal
METAL_CONFIG := signoff/watton_sf_metal.toml
METAL_MOVES ?= nand2:u_stub_selector:ss xnor2:u_stub_selector:ss nor2:u_stub_selector:ss \
  nand2:u_latency_ring:lr a22oi:u_latency_ring:lr

.PHONY: metal-trial metal-trial-signoff

metal-trial: $(METAL_DIR)/watton_sf.def $(METAL_DIR)/watton_sf.v

$(eval $(call content_stamp,metal,$(FLOW_RESULTS)/5_route.odb flow/metal_trial.tcl flow/config.mk))
$(STAMPS)/metal.sha: $(FLOW_RESULTS)/5_route.odb

$(METAL_RESULTS)/5_route.odb: $(STAMPS)/metal.sha | flow-router
	mkdir -p $(METAL_RESULTS) $(METAL_DIR)
	METAL_IN_ODB=$(abspath $(FLOW_RESULTS)/5_route.odb) METAL_OUT_ODB=$(abspath $@) METAL_MOVES="$(METAL_MOVES)" \
	  METAL_DRC_REPORT=$(abspath $(METAL_DIR)/drc.rpt) MIN_ROUTING_LAYER=$(call config_value,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER) \
	  $(foreach layer,METAL2 METAL3 METAL4 METAL5,ROUTE_ADJUST_$(layer)=$(call config_value,ROUTE_ADJUST_$(layer))) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) flow/metal_trial.tcl > $(METAL_DIR)/trial.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/trial.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	grep '^metal trial\|DRT-0199\|ANT-000' $(METAL_DIR)/trial.log
	test ! -s $(METAL_DIR)/drc.rpt

$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/5_route.odb | flow-router
	$(FLOW_ORFS) FLOW_VARIANT=metal RCX_RULES= do-finish

$(METAL_DIR)/watton_sf.def: $(METAL_RESULTS)/6_final.def
	cp $< $@

$(METAL_DIR)/watton_sf.v: $(METAL_RESULTS)/6_final.def flow/write_netlist.tcl | flow-router
	NETLIST_ODB=$(abspath $(METAL_RESULTS)/6_1_fill.odb) NETLIST_OUT=$(abspath $@) $(OPENROAD_EXE) -exit -no_init flow/write_netlist.tcl

# the frozen layers, the logic and the routing of the trial, in a sign-off folder of its own
# The specification's goals include the bench's throughput and latency and the die area, which only the
# design, bench and placement groups measure. Without them the goals check stops on those figures.
metal-trial-signoff: metal-trial final
	signoff run $(METAL_CONFIG) --only logic,routing,goals,design,bench,placement -j $(SIGNOFF_JOBS) --out build/signoff/metal-trial
