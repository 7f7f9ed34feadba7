set top suhail_mmu
set out $::env(FLOW_OUT)
set_thread_count $::env(THREADS)
source flow/settings/common.tcl

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $::env(SRAM_LEF)

define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
# The SRAM has only a typical view, which both corners read under two library names and the SDC derates.
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB_FAST)

set dont_use {
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
}

# STAGE ENTRY
proc open_stage {odb} {
  read_db $odb
  read_flow_sdc
  finish_setup
}

# The flow times scan_en and test_mode as free inputs, while the functional and capture modes hold them by case
# analysis. Held constant, their nets would get no repair, and shift paths no hold repair.
proc read_flow_sdc {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc finish_setup {} {
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  # Repair aims at the late change's transition while the SDC keeps the specification's limit.
  set_max_transition $::max_slew_repair [current_design]
}
