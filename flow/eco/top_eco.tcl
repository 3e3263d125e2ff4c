read_db $::env(ECO_FROZEN_DB)
set block [ord::get_db_block]

# SLICE ABSTRACT
# The changed slice's abstract is read as a library of its own, and every slice instance takes its master from it.
# Pins and outline are the frozen slice's, so nothing else in the top changes. A library takes its name from its
# file, and the frozen one already holds the name macropixel_slice, so the abstract is read from a renamed copy.
# The copy stays out of the results folder, where the GDS merge would read it as a second slice.
set before [llength [[ord::get_db] getLibs]]
set abstract $::env(ECO_ABSTRACT)
file copy -force $::env(ECO_SLICE_LEF) $abstract
read_lef $abstract
set libraries [[ord::get_db] getLibs]
if {[llength $libraries] != $before + 1} { error "top_eco: $::env(ECO_SLICE_LEF) gave no library of its own" }

# A new library can take the slot of one destroyed earlier, so it is found by its name and not by its place
set changed [[ord::get_db] findLib [file rootname [file tail $abstract]]]
if {$changed eq "NULL"} { error "top_eco: no library [file rootname [file tail $abstract]] after reading $abstract" }
set slice [$changed findMaster macropixel_slice]
if {$slice eq "NULL"} { error "top_eco: no macropixel_slice in $::env(ECO_SLICE_LEF)" }

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "macropixel_slice" || [$inst getMaster] eq $slice} continue
  if {![$inst swapMaster $slice]} { error "top_eco: [$inst getName] could not take the changed slice's abstract" }
  incr swapped
}
if {$swapped != 4} { error "top_eco: $swapped slice instances swapped, 4 expected" }
puts "top_eco: $swapped slice instances on the changed slice's abstract"

# The frozen abstract goes, so that the layout holds one macropixel_slice
foreach library $libraries {
  if {$library eq $changed} continue
  set frozen [$library findMaster macropixel_slice]
  if {$frozen eq "NULL"} continue
  if {[llength [$library getMasters]] != 1} { error "top_eco: [$library getName] holds more than the slice" }
  odb::dbLib_destroy $library
}
write_db $::env(ECO_DB)
