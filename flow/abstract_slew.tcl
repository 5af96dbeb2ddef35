# a timing view whose setup and hold times at each data input are tables over that input's
# transition, and whose data inputs carry the last point as their max_transition
# write_timing_model takes each input at the one transition that the constraints give and writes
# scalar checks, so the view is written once a point, with every data input at that point, and the
# views are merged: a constraint group becomes a table over the constrained pin's transition, and a
# delay or transition table of a combinational arc through the block (scan_en to scan_out, with no
# mode pin held) whose values follow the input's transition becomes a table over that transition and
# the load; any other difference between the views stops the step
proc write_slew_timing_model { library_name lib_path points } {
  if { [llength $points] < 2 } {
    error "views: at least two input transitions are needed, got '$points'"
  }
  set last ""
  foreach point $points {
    if { ![string is double -strict $point] || ($last != "" && $point <= $last) } {
      error "views: input transitions '$points' are not increasing numbers"
    }
    set last $point
  }
  set data_ports [all_inputs -no_clocks]
  set data_inputs [dict create]
  foreach port $data_ports {
    dict set data_inputs [get_full_name $port] 1
  }

  # one view a point
  set views {}
  foreach point $points {
    set_input_transition $point $data_ports
    write_timing_model -library_name $library_name $lib_path.$point
    set in [open $lib_path.$point r]
    lappend views [split [read $in] "\n"]
    close $in
    file delete $lib_path.$point
  }
  set base [lindex $views 0]
  foreach view $views point $points {
    if { [llength $view] != [llength $base] } {
      error "views: the view at $point ps has [llength $view] lines, the one at [lindex $points 0] ps [llength $base]"
    }
  }

  set template "input_transition_constraint"
  set arc_template "input_transition_load"
  set arc_loads ""
  set arc_tables 0
  set index [join [lmap point $points { format %.1f $point }] ", "]
  set out_lines {}
  set pin ""
  set limited 0
  set tables 0
  set template_written 0
  set constraint_group 0
  for { set i 0 } { $i < [llength $base] } { incr i } {
    set line [lindex $base $i]
    set values [lmap view $views { lindex $view $i }]
    set differs [expr { [llength [lsort -unique $values]] > 1 }]

    # the template goes ahead of the first bus type or cell
    if { !$template_written && [regexp {^\s*(type|cell)\s*\(} $line] } {
      lappend out_lines "  lu_table_template($template) \{" \
        "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$index\");" \
        "  \}"
      set template_written 1
    }

    # a delay or transition table over the load whose values follow the input's transition
    if { [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{\s*$} $line -> indent table] } {
      set index_line [lindex $base [expr { $i + 1 }]]
      set rows [lmap view $views { lindex $view [expr { $i + 2 }] }]
      # a scalar table (the clock tree's insertion) has no index and stays as it is
      if { [regexp {^\s*index_1\("([^"]+)"\);\s*$} $index_line -> loads] && [llength [lsort -unique $rows]] > 1 } {
        set numbers {}
        foreach row $rows {
          if { ![regexp {^\s*values\("([^"]+)"\);\s*$} $row -> number_list] } {
            error "views: line [expr { $i + 3 }] of a $table group does not parse: $row"
          }
          lappend numbers "\"$number_list\""
        }
        if { $arc_loads == "" } {
          set arc_loads $loads
        }
        lappend out_lines "$indent$table\($arc_template\) \{" \
          "$indent  index_1(\"$index\");" \
          "$indent  index_2(\"$loads\");" \
          "$indent  values([join $numbers {, }]);"
        incr arc_tables
        incr i 2
        continue
      }
    }

    if { [regexp {^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$} $line -> indent edge] } {
      lappend out_lines "$indent${edge}_constraint($template) \{"
      set constraint_group 1
      continue
    }
    if { $constraint_group } {
      set numbers {}
      foreach value $values {
        if { ![regexp {^(\s*)values\("([-0-9.eE+]+)"\);\s*$} $value -> indent number] } {
          error "views: line [expr { $i + 1 }] of a constraint group does not parse: $value"
        }
        lappend numbers $number
      }
      lappend out_lines "${indent}values(\"[join $numbers {, }]\");"
      incr tables
      set constraint_group 0
      continue
    }
    if { $differs } {
      error "views: line [expr { $i + 1 }] differs between input transitions outside a constraint group: $line"
    }

    lappend out_lines $line
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*(bus|timing)\s*\(} $line] } {
      set pin ""
    } elseif { $pin != "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
      # the supply pins, which the view also writes as inputs, and the clock get no limit
      if { [dict exists $data_inputs $pin] } {
        lappend out_lines "${indent}max_transition : [format %.1f [lindex $points end]];"
        incr limited
      }
      set pin ""
    }
  }
  # the load index of the first converted table stands in the template; each table gives its own
  if { $arc_tables > 0 } {
    set at [lsearch -regexp $out_lines "^  lu_table_template\\($template\\)"]
    set out_lines [linsert $out_lines $at "  lu_table_template($arc_template) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"$index\");" \
      "    index_2(\"$arc_loads\");" \
      "  \}"]
  }
  if { !$template_written } {
    error "views: no type or cell group in $lib_path to put the table template ahead of"
  }
  if { $limited != [dict size $data_inputs] } {
    error "views: max_transition written on $limited pins of $lib_path, but the design has [dict size $data_inputs] data inputs"
  }
  if { $tables == 0 } {
    error "views: no constraint group in $lib_path"
  }
  set out [open $lib_path w]
  puts -nonewline $out [join $out_lines "\n"]
  close $out
  puts "views: $tables constraint tables and $arc_tables arc tables over input transitions of $index ps, max_transition [lindex $points end] ps on $limited data inputs, in $lib_path"
}
