# PLAIN NAMES
# The simulator's dump and the timer must name every cell alike, and escaped names such as
# \g_bank[0].u_bank.u_ram.u_macro read as several scopes in a dump. Each instance and inner net
# is therefore named after its database id, which is the same in every session on one database.
proc use_plain_names {} {
  set block [ord::get_db_block]
  set original {}
  foreach inst [$block getInsts] {
    lappend original $inst [$inst getName]
    $inst rename power_cell_[$inst getId]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    lappend original $net [$net getName]
    $net rename power_net_[$net getId]
  }
  return $original
}

proc restore_names {original} {
  foreach {object name} $original {
    $object rename $name
  }
}
