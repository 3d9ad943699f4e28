# Macro pin access

# The router finds no access point on the signal pins of a fakeram lying
# on its side (DRT-0073 on rd_out[0] of u_fmap0, u_fmap1, u_wbank0 and
# u_wbank1), and stops. Neither trimming the masters' M4 obstruction and
# supply strips to the fakeregfiles' outline nor removing the grid's vias
# and M6 straps along the pin edge changed that. Until the pins can be
# reached, mark every net on them special, so that the router leaves them
# and routes the rest. The netlist keeps them; the layout has them open.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $net setSpecial
    incr count
  }
}
puts "pin access: $count nets on the pins of turned fakerams left unrouted"
