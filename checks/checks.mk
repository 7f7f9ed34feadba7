.PHONY: checks

FLOW_OUT         ?= $(BUILD)/suhail_mmu
CHECKS_ODB       ?= $(FLOW_OUT)/final.odb
CHECKS_FLOORPLAN ?= $(FLOW_OUT)/floorplan.odb
CHECKS_NETLIST   ?= $(FLOW_OUT)/synth.v
CHECKS_SPEF      ?= $(CHECKS_OUT)/extract/final
CHECKS_BASE      ?=
CHECKS_OUT       ?= $(FLOW_OUT)
HOLD_BUFFER_LIMIT ?= 6
CHECKS_TIMEOUT   ?= 3600
CHECKS           := copy_separation copy_regions shared_logic outline hold_buffers clock_skew capture_clock voted_bits cut_count

# OWN CHECKS
# Each script judges the saved databases as they stand and prints one CHECK line. Every check runs even after
# one fails; a script that dies, times out or prints no line is a FAIL. The figures are gathered in checks.json.
checks: $(SRAM_LIB) $(SRAM_LIB_FAST) $(SRAM_LIB_TYPICAL) $(if $(filter estimate,$(CHECKS_SPEF)),,$(CHECKS_SPEF)_slow.spef)
	@mkdir -p $(CHECKS_OUT)/checks
	@failed=0; \
	for name in $(CHECKS); do \
	  rm -f $(CHECKS_OUT)/checks/$$name.json; \
	  CHECKS_ODB=$(CHECKS_ODB) CHECKS_FLOORPLAN=$(CHECKS_FLOORPLAN) CHECKS_NETLIST=$(CHECKS_NETLIST) \
	    CHECKS_SPEF=$(CHECKS_SPEF) CHECKS_BASE=$(CHECKS_BASE) CHECKS_OUT=$(CHECKS_OUT) \
	    HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -exit checks/$$name.tcl \
	    > $(CHECKS_OUT)/checks/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "^(CHECK $$name |$$name: )" $(CHECKS_OUT)/checks/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -qE "^CHECK $$name PASS " $(CHECKS_OUT)/checks/$$name.log; then \
	    failed=$$((failed + 1)); \
	    if ! grep -qE "^CHECK $$name FAIL " $(CHECKS_OUT)/checks/$$name.log; then \
	      echo "CHECK $$name FAIL exit-$$status -"; tail -5 $(CHECKS_OUT)/checks/$$name.log; \
	      echo "{\"result\": \"FAIL\", \"figure\": \"exit-$$status\"}" > $(CHECKS_OUT)/checks/$$name.json; \
	    fi; \
	  fi; \
	done; \
	{ printf "{"; separator=""; \
	  for name in $(CHECKS); do \
	    printf '%s\n  "%s": %s' "$$separator" $$name "$$(cat $(CHECKS_OUT)/checks/$$name.json)"; separator=","; \
	  done; \
	  printf '\n}\n'; } > $(CHECKS_OUT)/checks.json; \
	echo "checks: $$failed of $(words $(CHECKS)) failed, figures in $(CHECKS_OUT)/checks.json"; \
	[ $$failed -eq 0 ]

# PARASITICS
# The timing checks read the routed database's own extraction at each corner, from a session of its own.
$(CHECKS_SPEF)_slow.spef: $(CHECKS_ODB) flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_ODB=$(CHECKS_ODB) EXTRACT_SPEF=$(CHECKS_SPEF) EXTRACT_CORNERS="typical nom fast min slow max" \
	  $(OPENROAD) flow/extract.tcl > $(CHECKS_SPEF)_extract.log 2>&1 || { tail -20 $(CHECKS_SPEF)_extract.log; rm -f $@; exit 1; }
