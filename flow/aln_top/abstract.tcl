source flow/aln_top/setup.tcl

read_db $build/6_final.odb
set lef $::env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# NOTCH
# The abstract covers the whole die rectangle on every occupied layer. It is
# rewritten as the L, in two rectangles, and the notch is left free on every
# layer, because the image pins face into it from its inner edges and the chip
# reaches them only through it. The block itself keeps out of the notch, as the
# database's obstructions there say.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    dict set notch [[$box getTechLayer] getName] [list [$box xMin] [$box yMin]]
  }
}
set corners [lsort -unique [dict values $notch]]
if {[llength $corners] != 1} {
  error "abstract: [llength $corners] notch outlines in the obstructions ([dict keys $notch])"
}
lassign [lindex $corners 0] notch_x notch_y
set x [ord::dbu_to_microns $notch_x]
set y [ord::dbu_to_microns $notch_y]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

set file [open $lef]
set text [read $file]
close $file
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole body]} {
  error "abstract: no OBS section in $lef"
}
set layers [regexp -all -inline {LAYER (\S+) ;\n\s+RECT  0 0 (\S+) (\S+) ;} $body]
set written {}
set outline "  OBS\n"
foreach {line layer right top} $layers {
  if {$right != $width || $top != $height} {
    error "abstract: $layer is obstructed over $right x $top um, not the die of $width x $height um"
  }
  lappend written $layer
  append outline "    LAYER $layer ;\n"
  append outline "     RECT  0 0 $width $y ;\n"
  append outline "     RECT  0 $y $x $height ;\n"
}
if {[llength $written] != [regexp -all {LAYER} $body]} {
  error "abstract: OBS holds other shapes than the die rectangle"
}
append outline "  END\n"
set text [string map [list $whole "\n$outline"] $text]

set file [open $lef w]
puts -nonewline $file $text
close $file
puts "abstract: $width x $height um, notch from $x $y free on every layer, the L obstructed on [llength $written] layers"
