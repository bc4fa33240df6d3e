# Macro placement procedures

# Find a macro by master and instance path
# Synthesis may flatten the wrappers with '.' or '/' and may keep or drop the u_macro level.
proc find_macro {master path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {} . /} [$inst getName]]
    if {[regexp "(^|/)${path}(/u_macro)?\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one $master at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

# Snap to the placement grid
# Columns follow the site width. Rows snap to 2.16 um, the common multiple of the 0.27 um rows and the
# 0.048 um M4 pitch, so that every macro pin lands on an M4 track.
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %-28s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Read the macro sizes and pin bands from their LEF views
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc pin_band_bottom {inst prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bottom ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match "${prefix}*" [$mterm getName]]} {
      set y [[$mterm getBBox] yMin]
      if {$bottom eq "" || $y < $bottom} {
        set bottom $y
      }
    }
  }
  return [expr {$bottom / double($dbu)}]
}
