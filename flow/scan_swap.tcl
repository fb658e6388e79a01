# scan flip-flops in place of plain ones
# DFFHQNxN and SDFHxN share CLK, D and QN and both give the inverted data, so the logic is unchanged
# with SE low
set db [ord::get_db]
set block [ord::get_db_block]

# scan inputs held low until the chains are stitched after the first placement
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net
set scan_enable_net [[$block findBTerm scan_en] getNet]

# odb swaps masters only between cells of the same pins, so each flip-flop is made anew under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable_net
  [$flop findITerm SI] connect $tie_net
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flip-flops are left without scan"
}
