read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/3_spliced.def
set block [ord::get_db_block]

# The spares that the patch left free, and their ties, stay dont_touch for
# the next change.
set free 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || [string match SDF* $master]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {[string match TIE* $master] ? $loaded : !$loaded} {
    $inst setDoNotTouch 1
    incr free [expr {![string match TIE* $master]}]
  }
}
puts "ECO database: $free spares left free"
write_db $::env(ECO_BUILD)/3_eco.odb
