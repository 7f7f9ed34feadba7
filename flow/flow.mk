.PHONY: synth floorplan gpl place cts grt route repair finish gds picture views early check-floorplan cut-traffic FORCE

FLOW_OUT     ?= $(BUILD)/suhail_mmu
RTL_PACKAGES ?= rtl/mmu_infra_pkg.sv rtl/mmu_walker_pkg.sv rtl/mmu_pkg.sv
RTL_SOURCES  ?= $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))
ABC_DELAY_PS ?= 5000

SC_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM     := sky130_sram_2kbyte_1rw1r_32x512_8

export FLOW_OUT THREADS RTL_SOURCES ABC_DELAY_PS
export LIB_SLOW := $(SC_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIB := $(FLOW_OUT)/kit/$(SRAM).lib
export SRAM_LIB_FAST := $(FLOW_OUT)/kit/$(SRAM)_fast.lib
export SRAM_LIB_TYPICAL := $(FLOW_OUT)/kit/$(SRAM)_typical.lib
export SRAM_LEF := $(FLOW_OUT)/kit/$(SRAM).lef

OPENROAD := openroad -no_init -no_splash -exit
SETUP    := flow/setup.tcl flow/settings/common.tcl constraints/func.sdc constraints/environment.sdc constraints/interfaces.sdc constraints/crossings.sdc

# Runs a stage with its log and wall time; a stage that fails leaves no output behind.
define run_stage
	@mkdir -p $(FLOW_OUT)
	@rm -f $@
	@start=$$(date +%s); $(1) > $(FLOW_OUT)/$(2).log 2>&1; status=$$?; \
	  echo "$(2): $$status, $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_OUT)/runtime.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(FLOW_OUT)/$(2).log; rm -f $@; exit $$status; fi
endef

# A stage reruns when the content of its inputs changes, not their dates. Each make writes its own
# temporary file, so that makes running side by side (make signoff) never see a half-written hash.
define hash_inputs
	@mkdir -p $(FLOW_OUT)
	@{ echo "$(1)"; cat $(2); } | sha256sum > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# RUN-TIME KIT COPIES
# The SRAM's 0.04 ns limit on address and mask pins stops repair, and its LEF has no antenna gate area.
# The fast corner reads a second copy under another library name, since OpenSTA keeps one library per name.
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(SRAM_LIB_FAST): $(SRAM_LIB)
	sed '1,/^ *library *(/s/library *( *\([^)]*\))/library (\1_fast)/' $< > $@

$(SRAM_LIB_TYPICAL): $(SRAM_LIB)
	sed '1,/^ *library *(/s/library *( *\([^)]*\))/library (\1_typical)/' $< > $@

$(SRAM_LEF): $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# STAGES
$(FLOW_OUT)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_SOURCES) $(ABC_DELAY_PS),$(RTL_SOURCES) flow/synth.tcl $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.hash $(SRAM_LIB) $(SRAM_LIB_FAST)
	$(call run_stage,TMPDIR=/tmp yosys -c flow/synth.tcl,synth)

$(FLOW_OUT)/floorplan.hash: $(FLOW_OUT)/synth.v FORCE
	$(call hash_inputs,floorplan,$(FLOW_OUT)/synth.v $(SETUP) flow/settings/floorplan.tcl flow/floorplan.tcl flow/groups.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.hash $(FLOW_OUT)/synth.v $(SRAM_LEF)
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(FLOW_OUT)/gpl.hash: $(FLOW_OUT)/floorplan.odb FORCE
	$(call hash_inputs,gpl,$(FLOW_OUT)/floorplan.odb $(SETUP) flow/settings/place.tcl flow/gpl.tcl flow/scan_stitch.tcl flow/groups.tcl)

# Global placement is the last stage that CI runs, so it fails on constraints that match nothing or leave an
# endpoint unconstrained; check_power_grid in the stage stops it on an unconnected supply.
$(FLOW_OUT)/gpl.odb: $(FLOW_OUT)/gpl.hash $(FLOW_OUT)/floorplan.odb
	$(call run_stage,$(OPENROAD) flow/gpl.tcl,gpl)
	@if grep -E "not found|no valid objects|unconstrained endpoints|missing set_output_delay|unclocked" $(FLOW_OUT)/gpl.log; then \
	  echo "gpl: constraints match nothing or leave endpoints unconstrained"; mv $@ $(FLOW_OUT)/gpl_rejected.odb; exit 1; fi

$(FLOW_OUT)/place.hash: $(FLOW_OUT)/gpl.odb FORCE
	$(call hash_inputs,place,$(FLOW_OUT)/gpl.odb $(SETUP) flow/settings/place.tcl flow/place.tcl flow/groups.tcl flow/image.tcl flow/image.py)

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.hash $(FLOW_OUT)/gpl.odb
	$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	@if grep -E "not found|no valid objects|unconstrained endpoints|missing set_output_delay|unclocked" $(FLOW_OUT)/place.log; then \
	  echo "place: constraints match nothing or leave endpoints unconstrained"; mv $@ $(FLOW_OUT)/place_rejected.odb; exit 1; fi
	IMAGE_BOXES=$(FLOW_OUT)/placed_boxes.txt IMAGE_PNG=$(FLOW_OUT)/placed.png klayout -zz -r flow/image.py || { rm -f $@; exit 1; }

$(FLOW_OUT)/cts.hash: $(FLOW_OUT)/place.odb FORCE
	$(call hash_inputs,cts,$(FLOW_OUT)/place.odb $(SETUP) flow/settings/cts.tcl flow/cts.tcl flow/groups.tcl flow/space_ties.tcl flow/balance_clock.tcl)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.hash $(FLOW_OUT)/place.odb
	$(call run_stage,$(OPENROAD) flow/cts.tcl,cts)

$(FLOW_OUT)/grt.hash: $(FLOW_OUT)/cts.odb FORCE
	$(call hash_inputs,grt,$(FLOW_OUT)/cts.odb $(SETUP) flow/settings/floorplan.tcl flow/settings/route.tcl flow/grt.tcl flow/detours.tcl flow/antenna_diodes.tcl flow/clock_drivers.tcl flow/groups.tcl flow/space_ties.tcl flow/image.tcl flow/image.py)

$(FLOW_OUT)/grt.odb: $(FLOW_OUT)/grt.hash $(FLOW_OUT)/cts.odb
	$(call run_stage,$(OPENROAD) flow/grt.tcl,grt)
	IMAGE_BOXES="$(FLOW_OUT)/routed_boxes.txt $(FLOW_OUT)/congestion_boxes.txt" IMAGE_PNG=$(FLOW_OUT)/congestion.png \
	  klayout -zz -r flow/image.py || { rm -f $@; exit 1; }

$(FLOW_OUT)/route.hash: $(FLOW_OUT)/grt.odb FORCE
	$(call hash_inputs,route,$(FLOW_OUT)/grt.odb $(SETUP) flow/settings/route.tcl flow/settings/detail_route.tcl flow/route.tcl flow/detours.tcl flow/box_guides.tcl flow/groups.tcl)

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.hash $(FLOW_OUT)/grt.odb
	$(call run_stage,$(OPENROAD) flow/route.tcl,route)

# REPAIR ON THE DETAILED ROUTE (a trial stage, outside the chain to GDS)
# Its detailed routes among the routed wires took more than an hour each, and not all of them ended without
# violations (runs 070 and 071, runs/post-route-repair.rst), so the finish stage still reads the route stage's
# database.
$(FLOW_OUT)/repair.hash: $(FLOW_OUT)/route.odb FORCE
	$(call hash_inputs,repair,$(FLOW_OUT)/route.odb $(SETUP) flow/settings/route.tcl flow/settings/detail_route.tcl flow/settings/repair.tcl flow/repair.tcl flow/extract.tcl flow/clock_drivers.tcl flow/antenna_diodes.tcl flow/box_guides.tcl flow/detours.tcl flow/groups.tcl flow/space_ties.tcl)

$(FLOW_OUT)/repair.odb: $(FLOW_OUT)/repair.hash $(FLOW_OUT)/route.odb
	$(call run_stage,$(OPENROAD) flow/repair.tcl,repair)

$(FLOW_OUT)/finish.hash: $(FLOW_OUT)/route.odb FORCE
	$(call hash_inputs,finish,$(FLOW_OUT)/route.odb $(SETUP) flow/settings/finish.tcl flow/finish.tcl)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/finish.hash $(FLOW_OUT)/route.odb
	$(call run_stage,$(OPENROAD) flow/finish.tcl,finish)

# GDS
# The layer map's LEF paths are taken relative to the DEF, so the technology file is written beside it. KLayout
# takes the format from the file's extension, so the file is written under a .gds name and renamed when whole.
SC_GDS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds
PLATFORM := $(FLOW_HOME)/platforms/sky130hd

# One rule for each revision's folder, whose final.def and final.odb the stage wrote.
define gds_rule
$(1)/final.gds: $(1)/final.odb
	cp $$(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(1)/klayout_tech.lef
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM)/sky130hd.lyt \
	  --output $(1)/klayout.lyt --lef-files $(1)/klayout_tech.lef $$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $$(SRAM_LEF) \
	  --reference-dir $(1)
	klayout -zz -rd design_name=suhail_mmu -rd in_def=$(1)/final.def -rd in_files="$$(SC_GDS) $$(SRAM_GDS)" \
	  -rd seal_file="" -rd out_file=$(1)/final_new.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@if grep -q "ERROR" $(1)/gds.log; then grep ERROR $(1)/gds.log | head; exit 1; fi
	mv $(1)/final_new.gds $$@
endef

$(eval $(call gds_rule,$(FLOW_OUT)))

# HAND-OFF VIEWS
# Each revision's views land in a folder of their own: the GDS and netlist as built, then SPEF, Liberty and LEF of
# the final database with one corner a session, and each mode's SDC from a session on the slow SPEF.
VIEWS_DIR ?= $(BUILD)/views

# $(1) revision, $(2) its database folder, $(3) its constraints folder
define revision_views
$(VIEWS_DIR)/$(1)/suhail_mmu_slow.lib $(VIEWS_DIR)/$(1)/suhail_mmu_slow.spef $(VIEWS_DIR)/$(1)/suhail_mmu.lef &: \
    $(2)/final.odb flow/views.tcl $(3)/func.sdc
	@mkdir -p $(VIEWS_DIR)/$(1)
	VIEW_ODB=$(2)/final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SDC=$(3) VIEW_CORNER=slow \
	  $$(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$(1)/slow.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/slow.log; rm -f $(VIEWS_DIR)/$(1)/suhail_mmu_slow.lib; exit 1; }

$(VIEWS_DIR)/$(1)/suhail_mmu_fast.lib $(VIEWS_DIR)/$(1)/suhail_mmu_fast.spef &: $(2)/final.odb flow/views.tcl $(3)/func.sdc
	@mkdir -p $(VIEWS_DIR)/$(1)
	VIEW_ODB=$(2)/final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SDC=$(3) VIEW_CORNER=fast \
	  $$(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$(1)/fast.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/fast.log; rm -f $(VIEWS_DIR)/$(1)/suhail_mmu_fast.lib; exit 1; }

$(VIEWS_DIR)/$(1)/suhail_mmu_%.sdc: $(VIEWS_DIR)/$(1)/suhail_mmu_slow.spef $(3)/%.sdc
	VIEW_ODB=$(2)/final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SDC=$(3) VIEW_CORNER=slow VIEW_MODE=$$* \
	  $$(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$(1)/sdc_$$*.log; rm -f $$@; exit 1; }

$(VIEWS_DIR)/$(1)/suhail_mmu.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/suhail_mmu.v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

.PHONY: views-$(1)
views-$(1): $(addprefix $(VIEWS_DIR)/$(1)/suhail_mmu,.gds .v .lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc _capture.sdc)
endef

$(eval $(call revision_views,base,$(FLOW_OUT),constraints))

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
gpl: $(FLOW_OUT)/gpl.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
grt: $(FLOW_OUT)/grt.odb
route: $(FLOW_OUT)/route.odb
repair: $(FLOW_OUT)/repair.odb
finish: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds

# CHECKS
# These judge the saved databases as they stand and rebuild nothing; a missing database fails them.
# Both judge the legalized placement of the gpl stage unless PLACED_ODB names another database.
PLACED_ODB ?= $(FLOW_OUT)/gpl.odb

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD) flow/check_floorplan.tcl

early:
	signoff run signoff/suhail_mmu.toml --early $(PLACED_ODB) --out $(BUILD)/signoff-early

# PICTURE OF THE ROUTED LAYOUT
# The GDS with the routing layers only, for the README.
$(FLOW_OUT)/routed.png: $(FLOW_OUT)/final.gds flow/layout_image.py
	LAYOUT_GDS=$< LAYOUT_LYP=$(PLATFORM)/sky130hd.lyp LAYOUT_PNG=$@ klayout -zz -r flow/layout_image.py

picture: $(FLOW_OUT)/routed.png

# DIAGNOSTIC
# Vertical traffic across copy 1's stripe by net class, from the global route's guides (for run records).
cut-traffic:
	$(OPENROAD) flow/cut_traffic.tcl | tee $(FLOW_OUT)/cut_traffic.txt

FORCE:
