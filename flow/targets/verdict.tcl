# Target verdict lines

set failures 0

# Print one figure against its limit
proc judge {passed text} {
  global failures
  if {$passed} {
    puts "  PASS  $text"
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

# Take an input path from the environment, and fail when the file is missing
proc input_file {variable default} {
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {![file isfile $path]} {
    judge 0 "$variable: no file $path"
    finish
  }
  puts "  input $variable = $path"
  return $path
}

# Take a setting from the environment
proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# Report the verdict and leave
proc finish {} {
  global failures target_name
  if {$failures} {
    puts "$target_name: FAIL, $failures [expr {$failures == 1 ? {miss} : {misses}}]"
    exit 1
  }
  puts "$target_name: PASS"
  exit 0
}

# Name up to three examples of a list, or nothing for an empty one
proc examples {list} {
  if {![llength $list]} {
    return ""
  }
  return " ([join [lrange $list 0 2] {; }])"
}
