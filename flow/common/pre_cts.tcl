# the memories join the register tree once it is built, because the tree
# builder would give them a macro tree of their own that arrives early
set block [ord::get_db_block]
set ::memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre cts: [$inst getName] has no clock"
  }
  lappend ::memory_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre cts: [llength $::memory_clocks] memory clock pins held back from the tree"
