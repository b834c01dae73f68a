set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
source $flow_dir/platform.tcl
source $flow_dir/settings/common.tcl
set out $::env(FLOW_OUT)
set kit $::env(ECO_KIT)
set eco $::env(ECO_OUT)
set_thread_count $threads

# FAx1 times its sum from its own carry output, which the reader warns about and skips
suppress_message STA 1212

proc kit_file {name} {
  global kit
  set path $kit/$name
  if {![file isfile $path] || [file size $path] == 0} {
    error "eco: kit file $path is missing or empty"
  }
  return $path
}

proc kit_lines {name} {
  set handle [open [kit_file $name]]
  set lines {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

proc kit_libs {corner} {
  set libs [kit_lines lib_$corner.list]
  foreach lib $libs {
    if {![file isfile $lib]} {
      error "eco: lib_$corner.list names $lib, which does not exist"
    }
  }
  return $libs
}

proc banned_cells {} {
  return [kit_lines banned.txt]
}

# The modified views of each corner, standard cells ahead of the macros so that the
# session takes their units (ps, fF). A view session names one corner in ECO_CORNERS.
set corners {SS FF}
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)

source [kit_file setRC.tcl]
# M8 and M9 come without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the committed SDC with the flow's treatment: scan_en left free, so that scan paths get their hold
# repair and the clock gates pass the clock in shift mode too
proc eco_sdc {source name} {
  global eco
  set handle [open $source]
  set text [read $handle]
  close $handle
  set free [regsub -all -line {^set_case_analysis [01] \[get_ports scan_en\]$} $text {} text]
  if {$free != 1} {
    error "eco_sdc: $source holds no single case analysis on scan_en"
  }
  set handle [open $eco/$name w]
  puts -nonewline $handle $text
  close $handle
  return $eco/$name
}

# one extraction a corner with that corner's rules, each written as its own SPEF
proc extract_corners {stem} {
  global corners
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    extract_parasitics -ext_model_file [kit_file rcx_$corner.rules]
    write_spef ${stem}_$corner.spef
  }
}

proc read_corners {stem} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# worst slack and total negative slack of each corner, in ps
proc slack_lines {mode} {
  global corners
  set lines {}
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $corner $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]
      lappend lines [format "slack %s %s %s worst %.1f tns %.1f" $mode $corner $check $worst $total]
    }
  }
  return $lines
}

# Each net's pins with their places and shapes. A master's pins are compared by their
# shapes, so a swap between flavours of one layout leaves a net unchanged.
set pin_shape_ids {}
proc pin_shape {mterm} {
  global pin_shape_ids
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![dict exists $pin_shape_ids $key]} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set pin_shape_ids $key [lsort $boxes]
  }
  return [dict get $pin_shape_ids $key]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      lappend terms [list [$inst getName]/[$mterm getName] {*}[$inst getLocation] [$inst getOrient] [pin_shape $mterm]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] \n] {
      if {$line ne ""} {
        lappend names $line
      }
    }
    close $handle
  }
  return $names
}

proc write_names {path names} {
  set handle [open $path w]
  foreach name [lsort -unique $names] {
    puts $handle $name
  }
  close $handle
}

# each net's pin names, which its extracted parasitics are written against
proc net_pin_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set names [$net getName] [lsort $pins]
  }
  return $names
}
