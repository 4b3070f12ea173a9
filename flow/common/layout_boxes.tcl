# run through ORFS's 'run' target, it writes the outline of every instance and
# supply strap of RESULTS_DIR/IMAGE_STAGE.odb to IMAGE_BOXES for layout_image.py
read_db [file join $::env(RESULTS_DIR) $::env(IMAGE_STAGE).odb]
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc box {out kind rect} {
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

puts $out "dbu [$block getDbUnitsPerMicron]"
box $out die [$block getDieArea]

# instances that IMAGE_MARK names (patterns) and IMAGE_MARK_SKIP does not
# are also drawn as marks of IMAGE_MARK_UM, since an ECO's cells are far
# below a pixel
set marked [env_or IMAGE_MARK {}]
set skipped [env_or IMAGE_MARK_SKIP {}]
set half [expr {round([env_or IMAGE_MARK_UM 4.0] * [$block getDbUnitsPerMicron] / 2)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  box $out $kind [$inst getBBox]
  set skip 0
  foreach pattern $skipped {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  foreach pattern [expr {$skip ? {} : $marked}] {
    if {[string match $pattern [$inst getName]]} {
      set shape [$inst getBBox]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      puts $out "mark [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
      break
    }
  }
}
# ports as marks of 3 um, since their shapes are far below a pixel
set mark [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [$bterm getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  puts $out "pin [expr {$x - $mark}] [expr {$y - 2 * $mark}] [expr {$x + $mark}] [expr {$y}]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] >= 5} {
        box $out [[$sbox getTechLayer] getName] $sbox
      }
    }
  }
}
close $out
