.PHONY: eco eco-gds eco-equiv eco-checks eco-tests

ECO_OUT      ?= $(BUILD)/suhail_mmu_flight
ECO_SDC      := constraints/flight/func.sdc constraints/flight/shift.sdc constraints/flight/capture.sdc
export ECO_OUT

# FLIGHT REVISION
# The ECO starts from the base's routed database and extracts the base's parasitics itself.
# Its log and wall time go beside the flight database; a failed run leaves no database behind.
$(ECO_OUT)/final.odb: $(FLOW_OUT)/route.odb eco/eco.tcl flow/extract.tcl flow/detours.tcl flow/box_guides.tcl flow/space_ties.tcl $(SETUP) flow/settings/route.tcl flow/settings/detail_route.tcl flow/settings/finish.tcl $(ECO_SDC) flow/groups.tcl eco/held_wires.tcl
	@mkdir -p $(ECO_OUT)
	@rm -f $@
	@start=$$(date +%s); ECO_BASE=$(FLOW_OUT) $(OPENROAD) eco/eco.tcl > $(ECO_OUT)/eco.log 2>&1; status=$$?; \
	  echo "eco: $$status, $$(( $$(date +%s) - start )) s" | tee -a $(ECO_OUT)/runtime.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(ECO_OUT)/eco.log; rm -f $@; exit $$status; fi

$(eval $(call gds_rule,$(ECO_OUT)))

eco: $(ECO_OUT)/final.odb
eco-gds: $(ECO_OUT)/final.gds

# EQUIVALENCE
# Sign-off's rtl check proves the final netlist of the flight configuration against the frozen RTL, and equiv
# proves it equal to the netlist that the ECO wrote.
eco-equiv:
	signoff run signoff/suhail_mmu_flight.toml --only equiv,rtl -j $(THREADS) --out $(BUILD)/signoff-flight-equiv

# OWN CHECKS OF THE FLIGHT REVISION
# Every check of the base on the flight database, with the flight's hold-buffer bound, and the change count and
# frozen cells against the base's final database.
eco-checks:
	$(MAKE) checks CHECKS="$(CHECKS) eco_changes frozen_cells" CHECKS_OUT=$(ECO_OUT) \
	  CHECKS_ODB=$(ECO_OUT)/final.odb CHECKS_BASE=$(FLOW_OUT)/final.odb HOLD_BUFFER_LIMIT=8

# SCAN AND RESET SIMULATIONS OF THE FLIGHT NETLIST
eco-tests:
	status=0; \
	$(MAKE) scan-shift NETLIST=$(ECO_OUT)/final.v SCAN_DIR=$(ECO_OUT)/scan-shift || status=1; \
	$(MAKE) reset-sim NETLIST=$(ECO_OUT)/final.v RESET_DIR=$(ECO_OUT)/reset || status=1; \
	exit $$status

# HAND-OFF VIEWS OF BOTH REVISIONS
$(eval $(call revision_views,flight,$(ECO_OUT),constraints/flight))

views: views-base views-flight
