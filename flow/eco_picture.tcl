# Picture of an ECO: the cells on the nets that the ECO routed again, with
# their wiring, and the partitions beside them

set platform $::env(PLATFORM_DIR)
source $::env(SETTINGS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# keep the wiring of the listed nets only
set handle [open $::env(PICTURE_NETS)]
set kept [dict create]
foreach name [split [string trim [read $handle]]] {
  dict set kept $name 1
}
close $handle
if {[dict size $kept] == 0} {
  error "eco picture: no net listed in $::env(PICTURE_NETS)"
}
set block [ord::get_db_block]
set found 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
    continue
  }
  if {[dict exists $kept [$net getName]]} {
    incr found
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$found != [dict size $kept]} {
  error "eco picture: [dict size $kept] nets listed, $found found in the DEF"
}
puts "eco picture: wiring of $found nets kept"
# keep only the cells on those nets, the spares used and the cells they drive
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set touched 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $kept [$net getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco picture: [llength [$block getInsts]] cells kept, $removed left out"
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
