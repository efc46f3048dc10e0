set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# PARTITIONS
# Four copies side by side along the north edge, west to east in name order,
# all R0, CHANNEL_WIDTH apart, NORTH_MARGIN below the die edge.
set partitions [instances_of $block $::env(PARTITION_MASTER)]
if {[llength $partitions] != 4} {
  utl::error FLW 940 "Expected 4 instances of $::env(PARTITION_MASTER), found [llength $partitions]."
}
set master [$db findMaster $::env(PARTITION_MASTER)]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set y [expr {[ord::dbu_to_microns [$die yMax]] - $::env(NORTH_MARGIN) - $height}]
foreach name $partitions index {0 1 2 3} {
  set x [expr {[ord::dbu_to_microns [$die xMin]] + $::env(WEST_MARGIN) + $index * ($width + $::env(CHANNEL_WIDTH))}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}
set spine_top [expr {[ord::microns_to_dbu $y] - [ord::microns_to_dbu $::env(MACRO_HALO)]}]

# BIT LOADING SRAM
# West end of the spine, MX so that its pins face north. INPUT_COLUMN is left
# free west of it for the buffers of the equalizer ports and the clock root.
# It is kept narrow, because every micron of it moves the SRAM's east end
# under more of the first partition's pins.
set sram [instances_of $block $::env(SRAM_MASTER)]
set x [expr {[ord::dbu_to_microns [$core xMin]] + $::env(INPUT_COLUMN)}]
place_macro -macro_name $sram -location [list $x [ord::dbu_to_microns [$core yMin]]] -orientation MX
[$block findInst $sram] setPlacementStatus FIRM

# SPINE BANKS
# The registers that drive a partition or take its outputs are held in a band
# BANK_DEPTH deep at the top of the spine, under that partition's pin group.
# The rest of the spine stays free for the top's own logic, and the band stops
# short of the bit loading SRAM and the registers at its pins.
source $::env(COMMON_DIR)/regions.tcl
set ::registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock]} {
    dict set ::registers $inst 1
  }
}

foreach name $partitions {
  set partition [$block findInst $name]
  set bank {}
  set group_start [$die xMax]
  set group_end [$die xMin]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set group_start [expr {min($group_start, [$box xMin])}]
    set group_end [expr {max($group_end, [$box xMax])}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $partition || ![dict exists $::registers $inst]} continue
      if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
        dict set bank $inst 1
      }
    }
  }
  set sram_box [[$block findInst $sram] getBBox]
  set sram_end [expr {[$sram_box xMax] + [ord::microns_to_dbu $::env(MACRO_HALO)]}]
  if {$group_start < $sram_end && $group_end > [$sram_box xMin]} {
    # Pins west of the bank's edge are reached through the strip above the
    # SRAM, which its own words fill, so each of them costs a track there.
    set over 0
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getBBox] xMin] < $sram_end} {
        incr over
      }
    }
    utl::info FLW 944 "$name: $over pins stand above the bit loading SRAM, west of its bank."
    set group_start $sram_end
  }
  create_region "bank_$name" $group_start [expr {$spine_top - [ord::microns_to_dbu $::env(BANK_DEPTH)]}] \
    $group_end $spine_top [dict keys $bank]
  utl::info FLW 941 "Spine bank under $name holds [dict size $bank] registers."
}

# WEST AND EAST ENDS
# The input stage, bit loading table, decoder and broadcast stage form one
# pipeline that must stay at the west end, and the merge and output FIFO one
# that must stay at the east end. Left free, the placer spreads them along
# the spine towards the banks. Each is held, registers and the logic feeding
# them, in a band below the banks, sized from its area. The registers at the
# SRAM outputs are left to their own band.
proc stage_cells {block prefixes} {
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    if {![dict exists $::registers $inst] || [$inst getGroup] ne "NULL"} continue
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix*" $name]} {
        dict set members $inst 1
        lappend queue $inst
        break
      }
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getMTerm] getName] in {CLK SCD SCE}} continue
      foreach driver [[$input getNet] getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal]} continue
        if {[[$source getMaster] isBlock] && [dict exists $::registers $inst]} {
          dict unset members $inst
        }
        if {[dict exists $members $source] || [dict exists $::registers $source] || [[$source getMaster] isBlock]} continue
        dict set members $source 1
        lappend queue $source
      }
    }
  }
  return [dict keys $members]
}

proc stage_length {cells height} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  return [expr {int($area / $::env(END_DENSITY) / $height)}]
}

# A corridor of END_GAP is left under the banks, because the placer keeps
# every other cell out of a region and the banks' buffers need room nearby.
set end_top [expr {$spine_top - [ord::microns_to_dbu [expr {$::env(BANK_DEPTH) + $::env(END_GAP)}]]}]
set height [expr {$end_top - [$core yMin]}]

set west [stage_cells $block {u_input. u_table. u_decoder. u_broadcast.}]
set length [stage_length $west $height]
create_region west_end $sram_end [$core yMin] [expr {$sram_end + $length}] $end_top $west
utl::info FLW 942 "West end holds [llength $west] cells over [ord::dbu_to_microns $length] um."

set east [stage_cells $block {u_merge. u_fifo.}]
set length [stage_length $east $height]
create_region east_end [expr {[$core xMax] - $length}] [$core yMin] [$core xMax] $end_top $east
utl::info FLW 943 "East end holds [llength $east] cells over [ord::dbu_to_microns $length] um."
