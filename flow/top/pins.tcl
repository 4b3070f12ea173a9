set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {$width / 2}]

# every port at the north end, in groups along the edge (um from the west),
# with the load input over the west column, the estimate output over the east
# column, where the ring entry and exit meet them, and the rest over the spine
set groups [list \
  {s_axis_load_*}                                3 [expr {$middle - 37.5}] \
  {reg_*}                                        [expr {$middle - 35.5}] [expr {$middle - 5.5}] \
  {clk ctl_clk rst_n ctl_rst_n scan_* test_mode} [expr {$middle - 3.5}] [expr {$middle + 12.5}] \
  {m_axis_est_*}                                 [expr {$middle + 14.5}] [expr {$width - 3}]]

foreach {patterns low high} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set_io_pin_constraint -pin_names [lsort -dictionary $names] -region top:$low-$high -group -order
}

place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*
