# A bad input for the own check capture_clock: the clock tree stage's database with each macro clock pin moved
# back in front of the delay cells that the balance put ahead of it, written to BYPASS_OUT.
source flow/setup.tcl
read_db $::env(BYPASS_IN)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set upper $net
    while {1} {
      set driver ""
      foreach it [$upper getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst] } }
      if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} break
      set upper [[$driver findITerm A] getNet]
    }
    if {$upper ne $net} {
      $iterm disconnect
      $iterm connect $upper
      incr moved
    }
  }
}
puts "bypass: $moved macro clock pins moved in front of their delay cells"
if {$moved == 0} { error "no macro clock pin behind a delay cell" }
write_db $::env(BYPASS_OUT)
