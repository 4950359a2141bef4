read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BUILD)/3_spliced.def
set block [ord::get_db_block]

# The spares that the patch left free stay dont_touch for the next change.
set free 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    $inst setDoNotTouch 1
    incr free
  }
}
puts "ECO database: $free spares left free"
write_db $::env(ECO_BUILD)/3_eco.odb
