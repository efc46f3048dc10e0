foreach name {HANDOFF_ODB HANDOFF_LEF} {
  if {![info exists ::env($name)]} {
    utl::error FLW 911 "$name is not set."
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  utl::error FLW 912 "Missing database $::env(HANDOFF_ODB)."
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Every occupied layer is covered by one obstruction over the box of its
# shapes. On the top the straps and edge pins reach the die on every layer,
# so the abstract blocks the whole macro. A box that stops short of the die
# would open a strip to the chip's router, and stops the script.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# PIN ANTENNAS
exec [info nameofexecutable] -python -no_init -no_splash -threads 1 [file dirname [info script]]/../../flow/common/pin_antennas.py write \
  --odb $::env(HANDOFF_ODB) --lef $::env(HANDOFF_LEF) >@ stdout 2>@ stderr

# PIN COUNT
set handle [open $::env(HANDOFF_LEF)]
set text [read $handle]
close $handle
set pins [regexp -all -line {^  PIN \S+$} $text]
set terms [llength [$block getBTerms]]
if {$pins != $terms} {
  utl::error FLW 913 "The abstract has $pins pins and the block $terms terminals."
}
# OBSTRUCTIONS
set die [[ord::get_db_block] getDieArea]
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set section [string range $text [string first "\n  OBS\n" $text] end]
set layers 0
foreach {match layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $section] {
  incr layers
  foreach value [list $x0 $y0 $x1 $y1] edge $box {
    if {abs($value - $edge) > 0.001} {
      utl::error FLW 916 "The obstruction on $layer stops at $value, short of the die edge at $edge."
    }
  }
}
if {$layers == 0} {
  utl::error FLW 917 "The abstract has no obstruction."
}

foreach supply {VDD VSS} {
  if {![regexp "\n  PIN $supply\n.*?LAYER TopMetal2 ;.*?\n  END $supply\n" $text]} {
    utl::error FLW 914 "Supply pin $supply has no TopMetal2 shape in the abstract."
  }
}
utl::info FLW 915 "Abstract of [$block getName]: $pins pins, $layers layers blocked, [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]] um."
