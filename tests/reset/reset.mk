# FOUR-STATE RESET SIMULATION
NETLIST     ?= $(BUILD)/suhail_mmu/final.v
RESET_DIR   := $(BUILD)/reset
RESET_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RESET_SRAM  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RESET_LIMIT ?= 900

# Icarus cannot bind the kit SRAM model's memory, which is used before it is declared, so the
# run-time copy declares it earlier. The copy also turns off the model's access messages.

# The netlist is flattened and its buses split into single-bit nets before Icarus reads it.
# Icarus passes a whole bus on every change of one bit, and the 1,400-bit buses between the
# copies made a run take about 35 times longer.
RESET_PREPARE = read_verilog -lib $(RESET_CELLS)/sky130_fd_sc_hd__blackbox.v; \
  read_verilog -lib $(RESET_DIR)/sram_model.v; read_verilog $(NETLIST); \
  hierarchy -check -top suhail_mmu; flatten; splitnets; stat; \
  write_verilog -noattr $(RESET_DIR)/netlist.v

# UNIT_DELAY gives flops a 1 ns clock-to-output delay and leaves every other cell at zero, so
# that flops and macros behind clock gates and clock buffers sample their data before it changes.
RESET_IVERILOG := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -s reset_tb

.PHONY: reset-sim
reset-sim:
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/sram_model.v $(RESET_DIR)/netlist.v $(RESET_DIR)/reset.vvp $(RESET_DIR)/reset.log
	@test -f $(NETLIST) || { echo "FAIL reset-sim: netlist $(NETLIST) not found"; exit 1; }
	@test -n "$(PDK_ROOT)" && test -f $(RESET_SRAM) && test -f $(RESET_CELLS)/sky130_fd_sc_hd.v \
	  || { echo "FAIL reset-sim: cell or SRAM models not found under PDK_ROOT"; exit 1; }
	@sed -e 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' -e '/^reg .* mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/^ *reg  *csb0_reg;/i reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $(RESET_SRAM) > $(RESET_DIR)/sram_model.v
	@grep -q 'parameter VERBOSE = 0' $(RESET_DIR)/sram_model.v \
	  && grep -n 'mem *\[' $(RESET_DIR)/sram_model.v | head -1 | grep -q 'RAM_DEPTH' \
	  || { echo "FAIL reset-sim: SRAM model copy not made"; exit 1; }
	@yosys -q -l $(RESET_DIR)/prepare.log -p '$(RESET_PREPARE)' > /dev/null 2>&1 \
	  || { tail -5 $(RESET_DIR)/prepare.log; echo "FAIL reset-sim: netlist not prepared, see $(RESET_DIR)/prepare.log"; exit 1; }
	@grep -m1 ' cells$$' $(RESET_DIR)/prepare.log | sed 's/^ */netlist: /'
	@$(RESET_IVERILOG) -o $(RESET_DIR)/reset.vvp $(RESET_CELLS)/primitives.v $(RESET_CELLS)/sky130_fd_sc_hd.v \
	  $(RESET_DIR)/sram_model.v $(RESET_DIR)/netlist.v tests/reset/reset_tb.sv > $(RESET_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/build.log; echo "FAIL reset-sim: does not build, see $(RESET_DIR)/build.log"; exit 1; }
	@start=$$(date +%s); \
	timeout $(RESET_LIMIT) vvp -n $(RESET_DIR)/reset.vvp > $(RESET_DIR)/reset.log 2>&1; status=$$?; \
	cat $(RESET_DIR)/reset.log; \
	echo "simulation took $$(( $$(date +%s) - start )) s, exit status $$status"; \
	if [ $$status -eq 124 ]; then echo "FAIL reset-sim: no verdict in $(RESET_LIMIT) s"; exit 1; fi; \
	[ $$status -eq 0 ] && grep -qx 'PASS reset-sim' $(RESET_DIR)/reset.log && ! grep -q '^FAIL' $(RESET_DIR)/reset.log \
	  || { grep -q '^FAIL' $(RESET_DIR)/reset.log || echo "FAIL reset-sim: no verdict, see $(RESET_DIR)/reset.log"; exit 1; }
