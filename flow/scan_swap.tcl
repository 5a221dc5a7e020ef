# Scan flop swap, after the floorplan

# The OCCs' own pulse logic and their control chain stay as written.
set unscanned {*u_occ_*}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[string match $unscanned $name]} continue

  # The scan twin has two more pins, so it replaces the flop under the same name
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan flops: $swapped"
