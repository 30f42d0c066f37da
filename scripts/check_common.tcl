# Common procs of the check scripts

# Check the script's settings
# The sourcing script sets check_name, which starts every line that it prints, and may set check_stop, the form of
# the last line after a stop: fault (the fault itself, the default), unjudged (nothing after the stop was judged) or
# failures (the failed checks and the stop).
if {![info exists check_name]} {
  error "set check_name before sourcing scripts/check_common.tcl"
}
if {![info exists check_stop]} {
  set check_stop fault
}
if {$check_stop ni {fault unjudged failures}} {
  error "check_stop is '$check_stop', not fault, unjudged or failures"
}

# Report progress and verdicts
set checks 0
set failures {}
proc progress {text} {
  puts "$::check_name: $text"
  flush stdout
}

proc verdict {item ok detail} {
  global checks failures
  incr checks
  if {$ok} {
    progress "ok    $item: $detail"
  } else {
    progress "FAIL  $item: $detail"
    lappend failures $item
  }
}

proc stop {text} {
  global check_name check_stop failures
  if {$check_stop eq "fault"} {
    puts "$check_name: FAIL $text"
    exit 1
  }
  progress "FAIL  $text"
  if {$check_stop eq "unjudged"} {
    puts "$check_name: FAIL (stopped, nothing after this point was judged)"
  } else {
    puts "$check_name: FAIL ([join [concat $failures [list "stopped: $text"]] {, }])"
  }
  exit 1
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {file what} {
  if {![file isfile $file]} {
    stop "missing $what: $file"
  }
  return $file
}

# Run a command and keep what it prints
# OpenSTA's with_output_to_variable runs its body in its own scope and drops errors, so this one is used instead.
proc capture {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result options]
  set text [sta::redirect_string_end]
  if {$code} {
    return -options $options $result
  }
  return $result
}

# Write a paragraph of a report, wrapped at 110 columns
proc paragraph {file text} {
  set line ""
  foreach word [split $text " "] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      puts $file $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  puts $file $line
}
