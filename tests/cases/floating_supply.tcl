# one register loses its VDD connection, as a cell added after the global
# connections would have none
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "case: VDD of [$inst getName] disconnected"
    break
  }
}
