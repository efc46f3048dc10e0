# Run by openroad: make check-floorplan-LEVEL [CHECK_ODB=...]

source $::env(CHECK_VARS)
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {dbu} { return [format %.2f [ord::dbu_to_microns $dbu]] }

proc check {name script} {
  if {[catch {uplevel 1 $script} result]} {
    set result [list 0 "could not run: $result"]
  }
  lassign $result passed detail
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Loads of a net, seen through buffers: {iterms bterms}
proc loads_through_buffers {net} {
  set iterms {}
  set bterms [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [loads_through_buffers [$output getNet]] more_iterms more_bterms
          lappend iterms {*}$more_iterms
          lappend bterms {*}$more_bterms
        }
      }
    } else {
      lappend iterms $iterm
    }
  }
  return [list $iterms $bterms]
}

proc driver_through_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} { return $inst }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [driver_through_buffers [$input getNet]]
      }
    }
  }
  return "NULL"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

# UTILIZATION
check utilization {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set percent [expr {100.0 * ($cells + $macros) / $core_area}]
  if {$level eq "port_canceller"} {
    list [expr {$percent >= 44.0 && $percent <= 54.0}] [format "%.1f%% of the core (44 to 54 at placement, 52 final)" $percent]
  } else {
    list 1 [format "%.1f%% of the core (not bounded at the top)" $percent]
  }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
check keep-outs {
  set offenders {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
        lappend offenders "row [$row getName] near [$inst getName]"
      }
    }
  }
  list [expr {![llength $offenders]}] [expr {[llength $offenders] ? [lindex $offenders 0] : "no row within $::env(MACRO_HALO) um of a macro"}]
}

# PINS
proc pin_box {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$level eq "port_canceller"} {
  check pins {
    set group_start [expr {([$die xMin] + [$die xMax]) / 2}]
    set bad {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      lassign [pin_box $bterm] x0 y0 x1 y1
      if {$y0 != [$die yMin] || $x0 < $group_start || $x1 > [$die xMax]} { lappend bad [$bterm getName] }
    }
    list [expr {![llength $bad]}] "[llength $bad] signal pins off the east half of the south edge [lrange $bad 0 4]"
  }
} else {
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [instances_of $block port_canceller]]
  set spine_top [[[lindex $partitions 0] getBBox] yMin]
  check pins {
    set bad {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      lassign [pin_box $bterm] x0 y0 x1 y1
      switch -regexp -- $name {
        {^clk$} { set ok [expr {$y1 == [$die yMax] && $x1 <= [[[lindex $partitions 0] getBBox] xMin]}] }
        {^(rst_n|eq_)} { set ok [expr {$x0 == [$die xMin] && $y1 <= $spine_top}] }
        {^out_} { set ok [expr {$x1 == [$die xMax] && $y1 <= $spine_top}] }
        {^scan_} { set ok [expr {$y0 == [$die yMin]}] }
        default { set ok 0 }
      }
      if {!$ok} { lappend bad $name }
    }
    list [expr {![llength $bad]}] "[llength $bad] pins off their edge [lrange $bad 0 4]"
  }
}

# MACROS
if {$level eq "port_canceller"} {
  check sram-column {
    set srams [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} \
      [instances_of $block $::env(SRAM_MASTER)]]
    set orients [lmap inst $srams {$inst getOrient}]
    set channel [ord::microns_to_dbu $::env(SRAM_CHANNEL)]
    set ok [expr {[llength $srams] == 4 && $orients eq {R0 MX R0 MX}}]
    foreach {upper lower} $srams {
      set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
      if {abs($gap - $channel) > 1000} { set ok 0 }
    }
    foreach inst $srams {
      if {[[$inst getBBox] xMin] != [$core xMin]} { set ok 0 }
    }
    set top_gap [expr {[$core yMax] - [[[lindex $srams 0] getBBox] yMax]}]
    if {$top_gap < 0 || $top_gap > [ord::microns_to_dbu $::env(ROUTER_TILE)]} { set ok 0 }
    list $ok "north to south $orients, pin channels of $::env(SRAM_CHANNEL) um, west edge of the core, [ord::dbu_to_microns $top_gap] um below its north edge"
  }

  check port-band {
    set depth [ord::microns_to_dbu $::env(PORT_BAND_DEPTH)]
    set worst 0
    set outside {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[regexp {^(clk|scan_)} [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} continue
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT"} {
        set registers {}
        foreach iterm [lindex [loads_through_buffers $net] 0] {
          if {[is_register [$iterm getInst]]} { lappend registers [$iterm getInst] }
        }
      } else {
        set registers [driver_through_buffers $net]
      }
      foreach inst $registers {
        if {$inst eq "NULL" || ![is_register $inst]} continue
        incr count
        set height [expr {[[$inst getBBox] yMax] - [$die yMin]}]
        set worst [expr {max($worst, $height)}]
        if {$height > $depth} { lappend outside [$inst getName] }
      }
    }
    list [expr {$count > 0 && ![llength $outside]}] \
      "$count port registers, the farthest [um $worst] um from the south edge (limit $::env(PORT_BAND_DEPTH)) [lrange $outside 0 2]"
  }
} else {
  check macros {
    set orients [lmap inst $partitions {$inst getOrient}]
    set sram [lindex [instances_of $block $::env(SRAM_MASTER)] 0]
    set ok [expr {$orients eq {R0 R0 R0 R0} && [$sram getOrient] eq "MX"}]
    set north [expr {[$die yMax] - [[[lindex $partitions 0] getBBox] yMax]}]
    if {$north != [ord::microns_to_dbu $::env(NORTH_MARGIN)]} { set ok 0 }
    if {[[$sram getBBox] yMax] > $spine_top} { set ok 0 }
    list $ok "partitions $orients, [um $north] um below the north edge, bit loading SRAM [$sram getOrient] in the spine"
  }

  check channels {
    set widths {}
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      lappend widths [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    list [expr {[tcl::mathfunc::max {*}$widths] <= 40.0 && [tcl::mathfunc::min {*}$widths] > 0.0}] "$widths um (limit 40)"
  }

  check aspect {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($ratio - 3.0) < 0.03}] [format "die %s x %s um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
  }
}

check sram-capture {
  set limit [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + $::env(SRAM_CAPTURE_DEPTH)}]]
  set count 0
  set worst 0
  set far {}
  foreach sram [instances_of $block $::env(SRAM_MASTER)] {
    set box [$sram getBBox]
    set edge [expr {[$sram getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    foreach output [$sram getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [lindex [loads_through_buffers [$output getNet]] 0] {
        set inst [$load getInst]
        if {![is_register $inst]} continue
        incr count
        set ibox [$inst getBBox]
        set across [expr {max(0, [$box xMin] - [$ibox xMin], [$ibox xMax] - [$box xMax])}]
        set distance [expr {max(abs([$ibox yMin] - $edge), abs([$ibox yMax] - $edge), $across)}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} { lappend far [$inst getName] }
      }
    }
  }
  list [expr {$count > 0 && ![llength $far]}] \
    "$count capture registers, the farthest [um $worst] um outside its SRAM's pin edge (limit [um $limit]) [lrange $far 0 2]"
}

# SCAN
check scan-flops {
  set plain {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [[$inst getMaster] findMTerm SCD] eq "NULL"} { lappend plain [$inst getName] }
  }
  list [expr {![llength $plain]}] "[llength $plain] registers without scan [lrange $plain 0 2]"
}

check scan-chains {
  set first_bit [expr {[info exists ::env(SCAN_FIRST_BIT)] ? $::env(SCAN_FIRST_BIT) : 0}]
  set lengths {}
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr total }
  }
  for {set bit $first_bit} {$bit < $first_bit + $::env(SCAN_CHAINS)} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set ended 0
    while {$length <= $total} {
      lassign [loads_through_buffers $net] iterms bterms
      if {[lsearch -exact [lmap bterm $bterms {$bterm getName}] "scan_out\[$bit\]"] >= 0} { set ended 1; break }
      set next {}
      foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
      }
      if {[llength $next] != 1} break
      incr length
      set net [[[lindex $next 0] findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    if {!$ended} { error "chain $bit breaks after $length flops" }
    lappend lengths $length
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set stitched [tcl::mathop::+ {*}$lengths]
  list [expr {$spread <= 1 && $stitched == $total}] "lengths $lengths, $stitched of $total scan flops"
}

# MACRO LEGALITY
check macro-legality {
  set grid [expr {int(round([ord::microns_to_dbu 0.005]))}]
  set bad {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "[$inst getName] off the grid" }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend bad "[$first getName] overlaps [$second getName]"
      }
    }
  }
  list [expr {[llength $macros] > 0 && ![llength $bad]}] "[llength $macros] macros fixed, inside the core, on the 5 nm grid, apart [lrange $bad 0 2]"
}

# SUPPLY CONNECTIONS
check supply-nets {
  set open {}
  set checked 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  list [expr {$checked > 0 && ![llength $open]}] "$checked supply pins on a net of their kind, [llength $open] not [lrange $open 0 2]"
}

# LAYERS
set limits {port_canceller {Metal5 TopMetal1} straiten_nc {TopMetal1 TopMetal2}}
lassign [dict get $limits $level] signal_limit supply_limit
check routing-layers {
  set tech [$block getTech]
  set top_level [[$tech findLayer $signal_limit] getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
      }
    }
  }
  set ok [expr {$::env(MAX_ROUTING_LAYER) eq $signal_limit && ![llength $high]}]
  list $ok "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) (limit $signal_limit), [llength $high] pins above it"
}

check supply-pins {
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
  }
  list [expr {[dict keys $layers] eq $supply_limit}] "supply pins on [dict keys $layers] (expected $supply_limit)"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
