# SCAN ENABLE ROOTS
# Each copy and the top level get their own root on scan_en, so that no buffer tree serves two copies.
set block [ord::get_db_block]
split_port scan_en $scan_enable_buffer {copy0 copy1 copy2 top}

# FLOP SWAP
# The scan twin has two more pins, which dbInst swapMaster refuses, so each flop is rebuilt under its own name.
# Its scan input loops back from its own output until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} continue
  set name [$inst getName]
  set owner [port_owner $inst]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_map $master_name]] $name]
  if {$group ne "NULL"} { $group addInst $inst }
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  if {![dict exists $pins Q]} {
    dict set pins Q [odb::dbNet_create $block "${name}_scan_loop"]
    [$inst findITerm Q] connect [dict get $pins Q]
  }
  [$inst findITerm SCD] connect [dict get $pins Q]
  [$inst findITerm SCE] connect [split_net scan_en $owner]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match "*__sdf*" [$master getName]] && ![string match "*clkp*" [$master getName]] && ![$master isBlock]} {
    incr plain
  }
}
if {$plain} { utl::error FLW 11 "$plain flops have no scan twin" }
utl::info FLW 12 "$swapped flops swapped to scan flops"
