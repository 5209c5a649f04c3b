# Die outline

source [file join [file dirname [info script]] layout.tcl]

# Keep the core four rows inside the die, so the straps stop clear of the pins.
set margin 1.080
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Die outline: tile %.3f x %.3f um, die %.3f x %.3f um" \
  $tile_width $tile_height $die_width $die_height]
