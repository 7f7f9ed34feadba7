# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# MODE
# scan_en stays free, so that its paths to the scan muxes and the clock gates' test enables are timed at the
# shift period. Both its values then pass, the chain's and the functional data's.
set_case_analysis 1 [get_ports test_mode]   ;# resets come straight from the pins

source constraints/environment.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# PCLK CHAINS
# Chain 5c+4 holds copy c's pclk flops; every other chain is on clk.
set apb_chain_in {}
set apb_chain_out {}
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  if {$chain in {4 9 14}} {
    lappend apb_chain_in "scan_in\[$chain\]"
    lappend apb_chain_out "scan_out\[$chain\]"
  } else {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
  }
}

# APB AND PCLK CHAIN PORTS
set apb_in [get_ports [concat {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} $apb_chain_in]]
set apb_out [get_ports [concat {apb_prdata* apb_pready apb_pslverr} $apb_chain_out]]
set_input_delay {*}$apb -min 0.0 $apb_in
set_input_delay {*}$apb -max 16.0 $apb_in
set_output_delay {*}$apb -min 0.0 $apb_out
set_output_delay {*}$apb -max 16.0 $apb_out

# CLK PORTS
set core_in [get_ports [concat {miss*_req_valid miss*_req_data* miss*_resp_ready m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp*} \
  {refill_in* scan_en test_mode} $core_chain_in]]
set core_out [get_ports [concat {miss*_req_ready miss*_resp_valid miss*_resp_data* m_axi_arvalid m_axi_araddr* m_axi_rready} \
  {refill_out* irq} $core_chain_out]]
set_input_delay {*}$core -min 0.0 $core_in
set_input_delay {*}$core -max 16.0 $core_in
set_output_delay {*}$core -min 0.0 $core_out
set_output_delay {*}$core -max 16.0 $core_out

source constraints/crossings.sdc
