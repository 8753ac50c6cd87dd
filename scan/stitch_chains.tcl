# ============================================================
# stitch_chains.tcl : stitch the scan chains by placement
# ============================================================

set block [ord::get_db_block]

# Input port behind a net, through buffers, inverters and clock gates
proc scan_net_root { net } {
  global scan_net_roots
  set start $net
  while { 1 } {
    if { [dict exists $scan_net_roots $net] } {
      set root [dict get $scan_net_roots $net]
      break
    }
    set port [$net get1stBTerm]
    if { $port != "NULL" && [$port getIoType] == "INPUT" } {
      set root [$port getName]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      error "scan stitch: net [$net getName] has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          set inputs [list $iterm]
          break
        }
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      error "scan stitch: cannot trace [$start getName] through [$driver getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set scan_net_roots $start $root
  return $root
}

# Order units in columns, up one and down the next
proc scan_serpentine { units column_width } {
  set x_low  [tcl::mathfunc::min {*}[lmap unit $units { lindex $unit 1 }]]
  set x_high [tcl::mathfunc::max {*}[lmap unit $units { lindex $unit 1 }]]
  set columns [expr { max(1, int(ceil(double($x_high - $x_low + 1) / $column_width))) }]
  set width   [expr { double($x_high - $x_low + 1) / $columns }]

  set ordered {}
  for { set column 0 } { $column < $columns } { incr column } {
    set members {}
    foreach unit $units {
      set position [expr { int(([lindex $unit 1] - $x_low) / $width) }]
      if { $position == $column } {
        lappend members $unit
      }
    }
    if { $column % 2 == 0 } {
      lappend ordered {*}[lsort -integer -increasing -index 2 $members]
    } else {
      lappend ordered {*}[lsort -integer -decreasing -index 2 $members]
    }
  }
  return $ordered
}

# Remove a buffer or tie cell left without loads
proc scan_remove_dead { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { ![regexp {^(BUF|HB|TIE)} [[$driver getMaster] getName]] } {
        return
      }
      foreach input [$driver getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend inputs [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead $input
  }
}

# Net of a port, made where the port has none
proc scan_port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan stitch: the design has no port $name"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# ------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------

set ::scan_net_roots [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan stitch: [$inst getName] is not placed"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "scan stitch: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict set flops [$inst getName] [list $inst $x $y [scan_net_root $clock_net]]
}

# Scan enable on every SE pin
foreach inst [$block getInsts] {
  if { ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] } {
    continue
  }
  set enable_net [[$inst findITerm SE] getNet]
  if { $enable_net == "NULL" || [scan_net_root $enable_net] != "scan_en" } {
    error "scan stitch: SE of [$inst getName] is not driven from scan_en"
  }
}

# Synchronizer pairs
# A first stage is chained straight into its own second stage, so that
# its output reaches no other flop and no scan output.
set first_stages [lsearch -all -inline -regexp [dict keys $flops] {\mstage1_q\M}]
set second_stages {}
foreach name $first_stages {
  set second [string map {stage1_q stage2_q} $name]
  if { ![dict exists $flops $second] } {
    error "scan stitch: no second stage $second for $name"
  }
  lappend second_stages $second
}

# Units: a lone flop, or a synchronizer pair
set units(clk)  {}
set units(pclk) {}
dict for { name flop } $flops {
  if { [lsearch -exact $second_stages $name] >= 0 } {
    continue
  }
  lassign $flop inst x y root
  if { ![info exists units($root)] } {
    error "scan stitch: $name is clocked from $root, neither clk nor pclk"
  }
  set members [list $inst]
  if { [lsearch -exact $first_stages $name] >= 0 } {
    lappend members [lindex [dict get $flops [string map {stage1_q stage2_q} $name]] 0]
  }
  lappend units($root) [list $members $x $y]
}

# ------------------------------------------------------------
# Chains
# ------------------------------------------------------------

# pclk alone on the last chain, clk cut into 15 slices by x
set chain_count 16
set pclk_chain  15
set clk_chains  15

# Columns of about 6 um inside each slice
set column_width [expr { 6 * [$block getDbUnitsPerMicron] }]

set chains($pclk_chain) [scan_serpentine $units(pclk) $column_width]

set clk_units [lsort -integer -index 1 $units(clk)]
set clk_total 0
foreach unit $clk_units {
  incr clk_total [llength [lindex $unit 0]]
}
set chain 0
set count 0
set slice {}
foreach unit $clk_units {
  lappend slice $unit
  incr count [llength [lindex $unit 0]]
  if { $chain < $clk_chains - 1 && $count >= ($chain + 1) * $clk_total / double($clk_chains) } {
    set chains($chain) [scan_serpentine $slice $column_width]
    set slice {}
    incr chain
  }
}
set chains($chain) [scan_serpentine $slice $column_width]

# ------------------------------------------------------------
# Stitch
# ------------------------------------------------------------

set report {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  set length 0
  set first ""
  foreach unit $chains($chain) {
    foreach inst [lindex $unit 0] {
      set scan_in_pin [$inst findITerm SI]
      if { [$scan_in_pin getNet] != "NULL" } {
        error "scan stitch: [$inst getName] is already stitched"
      }
      $scan_in_pin connect $previous
      incr length
      set output_pin [$inst findITerm QN]
      set previous [$output_pin getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_$length"]
        $output_pin connect $previous
      }
      if { $first == "" } {
        set first [$inst getName]
      }
      set last $inst
    }
  }
  if { $length == 0 } {
    error "scan stitch: chain $chain is empty"
  }

  # Scan output
  # A flop whose output already drives a port gets a buffer to the scan
  # output, because one net cannot carry two ports through the layout.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if { $old_net != "NULL" } {
    $port disconnect
    scan_remove_dead $old_net
  }
  if { [llength [$previous getBTerms]] > 0 } {
    regexp {_(ASAP7_75t_\w+)$} [[$last getMaster] getName] -> suffix
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_$suffix] "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setOrigin {*}[$last getOrigin]
    $buffer setPlacementStatus PLACED
    set previous $out_net
  }
  $port connect $previous

  set domain [expr { $chain == $pclk_chain ? "pclk" : "clk" }]
  lappend report [format "%-5d  %-6s  %6d  %-5s  %s  %s" $chain $domain $length \
    [expr { $length % 2 ? "yes" : "no" }] $first [$last getName]]
}

# Chain report
set report_file [file join $::env(REPORTS_DIR) scan_chains.txt]
set stream [open $report_file w]
puts $stream [format "%-5s  %-6s  %6s  %-5s  %s  %s" chain domain length invert first last]
puts $stream [join $report "\n"]
close $stream
puts "scan stitch: $chain_count chains, [dict size $flops] flops, written to $report_file"
