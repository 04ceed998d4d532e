# ECO progress lines

# Report the time since the script started and the peak memory so far
set eco_start [clock seconds]
proc report_progress {step} {
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+) kB} [read $channel] -> peak
  close $channel
  puts [format "eco: %s done at %d s, peak memory %.1f GB" $step \
    [expr {[clock seconds] - $::eco_start}] [expr {$peak / 1048576.0}]]
}
