read_db $::env(PICTURE_DB)

# Cells only, with the spares that the overflow change uses in group 1, and the nets and buffers of the
# base-layer change in groups 2 and 3
proc save_view {output width} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match respin_slew_* $name]} {
      select -type Inst -name $name -highlight 3
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { select -type Net -name [[$iterm getNet] getName] -highlight 2 }
      }
      continue
    }
    if {![string match spare_* $name] || [string match spare_tie_* $name]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        select -type Inst -name $name -highlight 1
      }
    }
  }
  gui::clear_selections
  gui::fit
  save_image -width $width $output
}

gui::show "save_view $::env(PICTURE_OUT) 900" false
