# Verdicts of the target and ECO checks
# The sourcing script sets check_name first.

set checks 0
set misses 0
proc verdict {name figure limit ok} {
  global checks misses
  incr checks
  if {$ok} {
    puts "CHECK $name: $figure ($limit) PASS"
  } else {
    puts "CHECK $name: $figure ($limit) MISS"
    incr misses
  }
}

proc finish {} {
  global checks misses check_name
  if {$misses} {
    puts "$check_name: $misses of $checks checks MISSED"
    exit 1
  }
  puts "$check_name: all $checks checks PASS"
  exit 0
}

# Run a check body, and count a check that stops with an error as a miss.
proc run_check {name limit body} {
  if {[catch {uplevel 1 $body} message]} {
    verdict $name "could not run: [lindex [split $message \n] 0]" $limit 0
  }
}
