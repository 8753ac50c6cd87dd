# ============================================================
# swap_flops.tcl : replace plain flops by scan flops
# ============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Sequential cells without a scan twin
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL|SDFL)} $master_name]
       && ![regexp {^DFFHQNx[123]_} $master_name] } {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if { [llength $refused] > 0 } {
  error "scan swap: no scan flop of the same function for [llength $refused]\
         registers, such as [lindex $refused 0]"
}

# Swap DFFHQNx* for SDFHx*
# dbInst::swapMaster refuses masters with more pins, so each flop is
# rebuilt under its own name and its nets are joined again.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if { $scan_master == "NULL" } {
    error "scan swap: SDFHx${drive}_$suffix is not in the loaded LEF"
  }

  set name        [$inst getName]
  set location    [$inst getOrigin]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_en_net

  if { $status != "NONE" && $status != "UNPLACED" } {
    $flop setOrient $orientation
    $flop setOrigin {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
if { $swapped == 0 } {
  error "scan swap: no DFFHQNx* flop found"
}
