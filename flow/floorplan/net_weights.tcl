# Placement weight of the nets at each SRAM
#
# A lane sends about 127 result bits to its row's compare stage and has
# about 80 nets to its SRAM, so without weights the placer drew every lane
# of C1 towards the compare stages and the detector, up to 2 mm from its
# SRAM, and the read address missed at ss. Placement regions that held the
# west lanes alone drew the whole cluster after them. Instead the nets at
# the SRAM pins and at the read latches get FLOORPLAN_SRAM_NET_WEIGHT,
# which the placer counts in the wire length.
if { [info exists ::env(FLOORPLAN_SRAM_NET_WEIGHT)] && $::env(FLOORPLAN_SRAM_NET_WEIGHT) != "" } {
  set weight $::env(FLOORPLAN_SRAM_NET_WEIGHT)
  set weighted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { $master != $::plan_macro_master
         && ![string match {*u_bank.g_hold*} [plain_name $inst]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
           || [$net getWeight] == $weight } {
        continue
      }
      $net setWeight $weight
      incr weighted
    }
  }
  puts "SRAM and read-latch nets weighted $weight for placement: $weighted"
}
