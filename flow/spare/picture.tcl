read_db $::env(PICTURE_DB)

# Cells only, the spares highlighted: free ones in group 0, those that the metal-only change uses in group 1
proc save_view {output width} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set used {}
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set connected 1 }
    }
    if {$connected} { lappend used [$inst getName] } else { lappend free [$inst getName] }
  }
  foreach name $free { select -type Inst -name $name -highlight 0 }
  foreach name $used { select -type Inst -name $name -highlight 1 }
  gui::clear_selections
  gui::fit
  save_image -width $width $output
}

gui::show "save_view $::env(PICTURE_OUT) 900" false
