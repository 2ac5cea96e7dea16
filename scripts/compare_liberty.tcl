# Compare two Liberty models

set tables {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}

proc fail {message} {
  puts "compare_liberty: $message"
  puts "LIBERTY COMPARE FAIL"
  exit 1
}

# Quote a string as Python prints it
proc quoted {text} {
  set quote [expr {[string first ' $text] >= 0 && [string first \" $text] < 0 ? "\"" : "'"}]
  set escaped ""
  foreach char [split $text ""] {
    if {$char eq "\\" || $char eq $quote} {
      append escaped \\$char
    } elseif {$char eq "\t"} {
      append escaped \\t
    } elseif {$char eq "\n"} {
      append escaped \\n
    } elseif {$char eq "\r"} {
      append escaped \\r
    } elseif {[scan $char %c] < 32 || [scan $char %c] == 127} {
      append escaped [format \\x%02x [scan $char %c]]
    } else {
      append escaped $char
    }
  }
  return $quote$escaped$quote
}

# Quote a list, or a tuple with round brackets
proc quoted_list {items {open \[} {close \]}} {
  return $open[join [lmap item $items {quoted $item}] ", "]$close
}

# Read a comma-separated row of numbers
proc numbers {text skip_blank} {
  set values {}
  foreach item [split $text ,] {
    set item [string trim $item]
    if {$skip_blank && $item eq ""} {
      continue
    }
    if {[string trim $item 0123456789.eE+-] ne "" || [scan $item %f%c value extra] != 1} {
      fail "[quoted $item] is not a number"
    }
    lappend values $value
  }
  return $values
}

# Read the groups of a Liberty file into nested dictionaries
# Each attribute keeps its form, simple (name : value) or complex (name (values)).
# A repeated simple attribute takes the last value, a repeated complex one the first.
proc group {path kind arguments} {
  global tokens count position
  set attributes {}
  set groups {}
  while {$position < $count} {
    set name [lindex $tokens $position]
    if {$name eq "\}"} {
      incr position
      return [dict create kind $kind args $arguments attrs $attributes groups $groups]
    }
    incr position
    if {$position >= $count} {
      break
    }
    set token [lindex $tokens $position]
    if {$token eq ":"} {
      if {$position + 1 >= $count} {
        throw {LIBERTY END} "the file ends inside a group"
      }
      dict set attributes $name [list simple [string trim [lindex $tokens $position+1] \"]]
      incr position 2
      if {$position < $count && [lindex $tokens $position] eq ";"} {
        incr position
      }
    } elseif {$token eq "("} {
      incr position
      set values {}
      while {[set token [lindex $tokens $position]] ne ")"} {
        if {$position >= $count} {
          throw {LIBERTY END} "the file ends inside a group"
        }
        if {$token ne ","} {
          lappend values [string trim $token \"]
        }
        incr position
      }
      incr position
      if {$position < $count && [lindex $tokens $position] eq "\{"} {
        incr position
        lappend groups [group $path $name $values]
      } else {
        if {$position < $count && [lindex $tokens $position] eq ";"} {
          incr position
        }
        if {![dict exists $attributes $name]} {
          dict set attributes $name [list complex $values]
        }
      }
    } else {
      fail "$path: unexpected token [quoted $token] after [quoted $name]"
    }
  }
  fail "$path: the file ends inside the group $kind"
}

proc parse {path} {
  global tokens count position
  if {[catch {open $path} handle]} {
    fail "cannot read $path: $handle"
  }
  fconfigure $handle -encoding utf-8
  set text [read $handle]
  close $handle

  # Split the text into tokens
  regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text "" text
  set text [string map [list \\\n " "] $text]
  set tokens [regexp -all -inline {"[^"]*"|[{}();:,]|[^\s{}();:,"]+} $text]
  set count [llength $tokens]
  if {$count == 0} {
    fail "$path: empty file"
  }

  # Parse the library group
  set position 1
  if {$count < 5 || [lindex $tokens 1] ne "("} {
    fail "$path: no library group"
  }
  incr position
  set arguments {}
  while {$position < $count && [lindex $tokens $position] ne ")"} {
    lappend arguments [string trim [lindex $tokens $position] \"]
    incr position
  }
  incr position 2
  try {
    set library [group $path [lindex $tokens 0] $arguments]
  } trap {LIBERTY END} {} {
    fail "$path: the file ends inside a group"
  }
  set cells [lmap node [dict get $library groups] {
    if {[dict get $node kind] ne "cell"} continue
    set node
  }]
  if {[llength $cells] != 1} {
    fail "$path: expected one cell, found [llength $cells]"
  }
  return [list $library [lindex $cells 0]]
}

# Evaluate a table at a point of its two axes, linearly between indexes
proc interpolate {axis point} {
  if {[llength $axis] == 1} {
    return {0 0 0.0}
  }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index <= $last} {incr index} {
    if {$point <= [lindex $axis $index+1] || $index == $last} {
      set low [lindex $axis $index]
      set high [lindex $axis $index+1]
      return [list $index [expr {$index + 1}] [expr {($point - $low) / ($high - $low)}]]
    }
  }
}

# Give an attribute's value, or the default if the group has none
proc attribute {attributes name default} {
  if {[dict exists $attributes $name]} {
    return [lindex [dict get $attributes $name] 1]
  }
  return $default
}

# Give an attribute's values as a list, a simple attribute as one value
proc values_of {attributes name} {
  if {![dict exists $attributes $name]} {
    return {}
  }
  lassign [dict get $attributes $name] form value
  if {$form eq "simple"} {
    return [list $value]
  }
  return $value
}

proc coordinate {table point variable} {
  if {![dict exists $point $variable]} {
    fail "table [dict get $table kind]: no point for the variable [quoted $variable]"
  }
  return [dict get $point $variable]
}

proc evaluate {table templates point} {
  set arguments [dict get $table args]
  set template {}
  if {[dict exists $templates [lindex $arguments 0]]} {
    set template [dict get $templates [lindex $arguments 0]]
  }
  set attributes [dict get $table attrs]
  set variables [list [attribute $template variable_1 ""] [attribute $template variable_2 ""]]

  # Take each index from the table, else from its template
  set axes {}
  foreach number {1 2} {
    set given [lindex [values_of $attributes index_$number] 0]
    if {$given eq ""} {
      set given [lindex [values_of $template index_$number] 0]
    }
    if {$given ne ""} {
      lappend axes [numbers $given 0]
    }
  }
  set rows [lmap row [values_of $attributes values] {numbers $row 1}]

  # Read a scalar, a one-axis or a two-axis table
  if {![llength $axes] && [llength $rows] == 1 && [llength [lindex $rows 0]] == 1} {
    return [lindex $rows 0 0]
  }
  if {[llength $axes] == 1 && [llength $rows] == 1} {
    set row [lindex $rows 0]
    lassign [interpolate [lindex $axes 0] [coordinate $table $point [lindex $variables 0]]] left right weight
    return [expr {[lindex $row $left] + $weight * ([lindex $row $right] - [lindex $row $left])}]
  }
  set lengths [lmap row $rows {llength $row}]
  if {[llength $axes] != 2 || [llength $rows] != [llength [lindex $axes 0]]
      || [llength [lsearch -all -exact -not $lengths [llength [lindex $axes 1]]]]} {
    set axis_lengths [lmap axis $axes {llength $axis}]
    fail "table [dict get $table kind] ([quoted_list $arguments]) does not match its indexes:\
      \[[join $axis_lengths {, }]\] against [llength $rows] rows of \[[join [lrange $lengths 0 1] {, }]\]"
  }
  lassign [interpolate [lindex $axes 0] [coordinate $table $point [lindex $variables 0]]] top bottom row_weight
  lassign [interpolate [lindex $axes 1] [coordinate $table $point [lindex $variables 1]]] left right column_weight
  set along {}
  foreach row [list $top $bottom] {
    set values [lindex $rows $row]
    lappend along [expr {[lindex $values $left] + $column_weight * ([lindex $values $right] - [lindex $values $left])}]
  }
  lassign $along upper lower
  return [expr {$upper + $row_weight * ($lower - $upper)}]
}

# Collect pins and arcs of the cell
proc collect {cell templates points} {
  global tables
  set pins {}
  set arcs {}
  set nodes {}
  foreach node [dict get $cell groups] {
    if {[dict get $node kind] eq "pin"} {
      lappend nodes $node
    } elseif {[dict get $node kind] eq "bus"} {
      foreach child [dict get $node groups] {
        if {[dict get $child kind] eq "pin"} {
          lappend nodes $child
        }
      }
    }
  }
  foreach node $nodes {
    set name [lindex [dict get $node args] 0]
    set attributes [dict get $node attrs]
    set pin {}
    foreach key {direction capacitance} {
      dict set pin $key [attribute $attributes $key None]
    }
    dict set pins $name $pin
    foreach child [dict get $node groups] {
      if {[dict get $child kind] ne "timing"} {
        continue
      }
      set attributes [dict get $child attrs]
      set key [list $name]
      foreach {attribute default} {related_pin "" timing_type combinational timing_sense "" sdf_cond ""} {
        lappend key [attribute $attributes $attribute $default]
      }
      set values {}
      foreach table [dict get $child groups] {
        if {[dict get $table kind] in $tables} {
          dict set values [dict get $table kind] [lmap point $points {evaluate $table $templates $point}]
        }
      }
      if {[dict exists $arcs $key]} {
        fail "pin $name: two arcs with the key [quoted_list $key ( )]"
      }
      dict set arcs $key $values
    }
  }
  return [list $pins $arcs]
}

proc templates_of {library} {
  set templates {}
  foreach node [dict get $library groups] {
    if {[dict get $node kind] eq "lu_table_template"} {
      dict set templates [lindex [dict get $node args] 0] [dict get $node attrs]
    }
  }
  return $templates
}

# Sort tuples of strings element by element
proc sort_tuples {tuples} {
  for {set index [llength [lindex $tuples 0]]} {$index > 0} {} {
    set tuples [lsort -index [incr index -1] $tuples]
  }
  return $tuples
}

if {[llength $argv] != 2} {
  puts "usage: compare_liberty.tcl OLD.lib NEW.lib"
  exit 2
}
lassign $argv old_path new_path
puts "compare_liberty: reading $old_path"
lassign [parse $old_path] old_library old_cell
puts "compare_liberty: reading $new_path"
lassign [parse $new_path] new_library new_cell

# Evaluate every table at a light and a heavy load, for a 20 ps input edge
set light {input_net_transition 20.0 related_pin_transition 20.0 constrained_pin_transition 20.0
  total_output_net_capacitance 2.88}
set heavy [dict replace $light total_output_net_capacitance 46.08]
lassign [collect $old_cell [templates_of $old_library] [list $light $heavy]] old_pins old_arcs
lassign [collect $new_cell [templates_of $new_library] [list $light $heavy]] new_pins new_arcs
if {![dict size $old_arcs] || ![dict size $new_arcs]} {
  fail "a model has no timing arc"
}
puts "compare_liberty: [dict size $old_pins] and [dict size $new_pins] pins,\
  [dict size $old_arcs] and [dict size $new_arcs] arcs"

# Compare the cell and its pins
foreach attribute {area} {
  set sides {}
  foreach cell [list $old_cell $new_cell] {
    set attributes [dict get $cell attrs]
    if {![dict exists $attributes $attribute]} {
      lappend sides None
    } elseif {[lindex [dict get $attributes $attribute] 0] eq "simple"} {
      lappend sides [lindex [dict get $attributes $attribute] 1]
    } else {
      lappend sides [quoted_list [lindex [dict get $attributes $attribute] 1]]
    }
  }
  puts "cell $attribute: [lindex $sides 0] -> [lindex $sides 1]"
}
foreach name [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
  if {![dict exists $new_pins $name]} {
    puts "pin $name: only in the old model"
  } elseif {![dict exists $old_pins $name]} {
    puts "pin $name: only in the new model"
  }
}
set changes {}
foreach name [lsort [dict keys $old_pins]] {
  if {![dict exists $new_pins $name]} {
    continue
  }
  set old [dict get $old_pins $name]
  set new [dict get $new_pins $name]
  if {[dict get $old direction] ne [dict get $new direction]} {
    puts "pin $name: direction [dict get $old direction] -> [dict get $new direction]"
  }
  set old_capacitance [dict get $old capacitance]
  set new_capacitance [dict get $new capacitance]
  if {$old_capacitance ni {"" None} && $new_capacitance ni {"" None}} {
    lassign [numbers $old_capacitance 0] old_value
    lassign [numbers $new_capacitance 0] new_value
    set change [expr {$new_value - $old_value}]
    if {$change != 0} {
      lappend changes [list $change $name $old_value $new_value [expr {abs($change)}]]
    }
  }
}
set changes [lsort -real -decreasing -index 4 $changes]
puts "pins with a new capacitance: [llength $changes]"
foreach row [lrange $changes 0 7] {
  lassign $row change name old new
  puts [format "  %s: %.3f -> %.3f fF (%+.3f)" $name $old $new $change]
}

# Compare the arcs by class
foreach key [sort_tuples [lsort -unique [concat [dict keys $old_arcs] [dict keys $new_arcs]]]] {
  if {![dict exists $new_arcs $key]} {
    puts "arc [quoted_list $key ( )]: only in the old model"
  } elseif {![dict exists $old_arcs $key]} {
    puts "arc [quoted_list $key ( )]: only in the new model"
  }
}
set classes {}
foreach key [sort_tuples [dict keys $old_arcs]] {
  if {![dict exists $new_arcs $key]} {
    continue
  }
  lassign $key pin related kind sense condition
  set old [dict get $old_arcs $key]
  set new [dict get $new_arcs $key]
  foreach table [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    if {![dict exists $old $table] || ![dict exists $new $table]} {
      puts "arc [quoted_list $key ( )]: table $table in one model only"
      continue
    }
    lassign [dict get $old $table] old_low old_high
    lassign [dict get $new $table] new_low new_high
    set early [expr {$condition ne "" ? "early" : "late"}]
    dict lappend classes [list $kind $related $table $early] \
      [list [expr {$new_low - $old_low}] [expr {$new_high - $old_high}] $pin]
  }
}
puts ""
puts "Shifts are new minus old, in the library's time unit, of each table evaluated for a"
puts "20 ps input edge at 2.88 fF (light) and at 46.08 fF (heavy); constraints at 20 ps edges."
puts [format "%-20s %-7s %-16s %-5s %4s %14s %16s %14s %16s  worst at" \
  type related table set arcs "light: median" range "heavy: median" range]
foreach class [sort_tuples [dict keys $classes]] {
  lassign $class kind related table early
  set rows [dict get $classes $class]
  set lows [lsort -real [lmap row $rows {lindex $row 0}]]
  set highs [lsort -real [lmap row $rows {lindex $row 1}]]
  set middle [expr {[llength $rows] / 2}]
  set worst [lindex $rows 0]
  foreach row $rows {
    if {abs([lindex $row 0]) > abs([lindex $worst 0])} {
      set worst $row
    }
  }
  puts [format "%-20s %-7s %-16s %-5s %4d %14.1f %16s %14.1f %16s  %s" $kind $related $table $early \
    [llength $rows] [lindex $lows $middle] [format "%.1f to %.1f" [lindex $lows 0] [lindex $lows end]] \
    [lindex $highs $middle] [format "%.1f to %.1f" [lindex $highs 0] [lindex $highs end]] [lindex $worst 2]]
}
puts "LIBERTY COMPARE DONE"
