set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_run $::env(FLAT_TOP_RUN)
set tile_run $::env(FLAT_TILE_RUN)
set out $::env(FLAT_OUT)
set digits 1

# INPUTS
set libraries [dict get {SS LIB_FILES_SLOW FF LIB_FILES_FAST} $corner]
set sdc_stem constraints/aln_top
if {[info exists ::env(FLAT_SDC_STEM)] && $::env(FLAT_SDC_STEM) ne ""} {
  set sdc_stem $::env(FLAT_SDC_STEM)
}
set sdc $sdc_stem.$mode.sdc
set top_netlist $top_run/layout/final.v
set top_spef $top_run/parasitics/$corner.spef
set tile_netlist $tile_run/layout/final.v
set tile_spef $tile_run/parasitics/$corner.spef
foreach file [list $sdc $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {![file readable $file]} {
    error "no $file"
  }
}

# DESIGN
# The tile's netlist defines the module that the top instantiates eight times.
foreach lib [concat $::env($libraries) $::env(MACRO_LIB_FILES_ALL)] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design aln_top

set tiles [get_cells -filter "ref_name == aln_tile" *]
if {[llength $tiles] != 8} {
  error "[llength $tiles] instances of aln_tile in the top"
}

# PARASITICS
# Every copy gets the tile's own extraction under its instance name.
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
read_spef $top_spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival over every register of the
# flat design, the tiles' included.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The constraints set the output loads after the parasitics were read, and such
# a load is timed wrongly until the top's parasitics are read again.
read_spef $top_spef

# A driver without parasitics counts only where its net has a load and is not
# held constant, because extraction leaves out unloaded outputs (an adder's
# unused carry) and the placement estimate leaves out tie cells.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.} $annotation found]} {
  error "no count of unannotated drivers in:\n$annotation"
}
set unannotated 0
foreach name [lrange [split [string range $annotation [string first $found $annotation] end] \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  } else {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    error "no single driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts "flat_timing: no parasitics at $name"
  }
}

# WHOLE DESIGN
set prefix $out/$mode.$corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits $digits > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits $digits > $prefix.hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# ACROSS THE TILE BOUNDARY
# Paths through a tile's functional pins (broadcast, reset and read-out), and
# apart from them those through its scan pins.
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

proc quote {path} {
  if {![llength $path]} {
    return "none"
  }
  lassign $path slack from to
  return [format "%.1f ps (%s to %s)" $slack $from $to]
}

set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach {group patterns} {boundary {bc_* core_rst_n sc_*} scan {scan_*}} {
  set pins [get_pins [concat {*}[lmap tile $tile_names {lmap pattern $patterns {format %s/%s $tile $pattern}}]]]
  report_checks -path_delay max -through $pins -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits $digits > $prefix.$group.setup.rpt
  report_checks -path_delay min -through $pins -group_path_count 20 -format full_clock_expanded \
    -digits $digits > $prefix.$group.hold.rpt
  dict set crossing $group "setup [quote [worst_path max -through $pins]], hold [quote [worst_path min -through $pins]]"
}

# INSIDE THE TILES
# Register-to-register paths that stay in one copy, for comparison with the
# tile's own sign-off.
set inside_setup {}
set inside_hold {}
set register_names [lmap cell [all_registers -cells] {get_full_name $cell}]
foreach tile $tiles {
  set name [get_full_name $tile]
  set registers [lsearch -all -inline -glob $register_names $name/*]
  if {![llength $registers]} {
    error "no registers in $name"
  }
  set registers [get_cells $registers]
  foreach side {max min} variable {inside_setup inside_hold} {
    set path [worst_path $side -from $registers -to $registers]
    if {[llength $path] && (![llength [set $variable]] || [lindex $path 0] < [lindex [set $variable] 0])} {
      set $variable $path
    }
  }
}

puts [format "flat_timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d drivers unannotated" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
puts "flat_timing $mode $corner boundary: [dict get $crossing boundary]"
puts "flat_timing $mode $corner scan pins: [dict get $crossing scan]"
puts "flat_timing $mode $corner inside tiles: setup [quote $inside_setup], hold [quote $inside_hold]"

# NEAR MISSES
# Each endpoint within the margin of failing setup gets a class from its start,
# the tile pins that it crosses and its end, with copies and indices merged.
proc class_label {name tile_names} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return "port [regsub -all {\\?\[\d+\\?\]} $name {}]"
  }
  set level ""
  if {[lsearch -exact $tile_names [lindex $parts 0]] >= 0} {
    set level "tile "
    set parts [lrange $parts 1 end]
  }
  set cell [regsub {\$.*$} [join [lrange $parts 0 end-1] /] {}]
  return $level[regsub -all {\\?\[\d+\\?\]} $cell {}]
}

if {[info exists ::env(FLAT_MARGIN_PS)] && $::env(FLAT_MARGIN_PS) ne ""} {
  set margin $::env(FLAT_MARGIN_PS)
  set limit 100000
  set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {[llength $ends] >= $limit} {
    error "$limit endpoints within $margin ps, the most that one search returns"
  }

  set table [open $prefix.margin.tsv w]
  puts $table "slack_ps\tstartpoint\tendpoint\tclass"
  set worst {}
  set count {}
  foreach end $ends {
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]

    # A path that leaves its start's tile is traced in a JSON report, because
    # the timer cannot read the points of some path objects (about the
    # thousandth to the two thousandth made in a session). Where the path steps
    # into or out of a tile, the net on the tile's side is its port net.
    set steps [list [class_label $from $tile_names]]
    set start_tile [lindex [split $from /] 0]
    if {[lsearch -exact $tile_names $start_tile] < 0 || [lindex [split $to /] 0] ne $start_tile} {
      with_output_to_variable trace {
        report_checks -path_delay max -through [get_property $end startpoint] -to [get_property $end endpoint] \
          -format json
      }
      set trace [string range $trace [string first {"source_path"} $trace] [string first {"target_clock"} $trace]]
      set level ""
      set previous ""
      foreach {- name} [regexp -all -inline {"pin": "([^"]*)"} $trace] {
        set here [lindex [split $name /] 0]
        if {[lsearch -exact $tile_names $here] < 0} {
          set here ""
        }
        if {$previous ne "" && $here ne $level} {
          foreach {tile inner} [list $level $previous $here $name] {
            if {$tile ne ""} {
              set net [get_full_name [get_nets -of_objects [get_pins $inner]]]
              set net [string range $net [string length $tile/] end]
              lappend steps "tile [regsub -all {\\?\[\d+\\?\]} $net {}] pin"
            }
          }
        }
        set level $here
        set previous $name
      }
    }
    lappend steps [class_label $to $tile_names]
    set class [join $steps " -> "]

    puts $table [format "%.1f\t%s\t%s\t%s" $slack $from $to $class]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    dict incr count $class
  }
  close $table

  set classes [lsort -real -stride 2 -index 1 $worst]
  foreach {class slack} $classes {
    puts [format "flat_timing %s %s margin: %s, %d endpoints, worst %.1f ps" $mode $corner $class \
      [dict get $count $class] $slack]
  }
  puts [format "flat_timing %s %s margin: %d endpoints in %d classes below %s ps" $mode $corner \
    [llength $ends] [dict size $worst] $margin]
}
