set block [ord::get_db_block]

# EAST LOGIC
# The command link and the stream leave on the north edge at the die's east end, and global placement put the
# registers on those pins 300 to 500 um below them. Each register that a command or stream pin's buffer feeds,
# or is fed by, moves right under that buffer, so that the pin's budget is spent on one short wire. The logic
# behind those registers (stream buffer, command decoder, registers and response queue) stays where wire length
# put it, east of slice 3 and below the pins, and the drain sequencer at the east end of the middle channel. An
# inclusive placement region for the two interface units was tried first, and global placement diverged on it
# (GPL-0305), counting the die's fixed area into the region's.
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match cmd_* [$bterm getName]] && ![string match m_axis_* [$bterm getName]]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match port_buffer_* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { error "east_logic: [$bterm getName] has no port buffer" }
  set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
  lassign [$buffer getLocation] x y
  set row 4
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || ![string match *df* [[$inst getMaster] getName]]} continue
    $inst setLocation $x [expr {$y - $row * [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
    incr row
    incr moved
  }
}
if {!$moved} { error "east_logic: no register on a command or stream pin" }
puts "east_logic: $moved command and stream registers moved under their pins"
