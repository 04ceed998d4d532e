# Deliberate test fault for the D mode of scripts/check_spares.tcl
# It lifts one input of an unused spare off its tie net in a copy of
# SPARES_DB and writes the copy to SPARES_BAD_DB, on which the check must
# fail. The spare is taken from a group that has lent a member, whose tie
# net has lost pins already, so that the used spares' exemption is seen
# not to cover their neighbours.

foreach name {SPARES_DB SPARES_USED SPARES_BAD_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set database [odb::dbDatabase_create]
odb::read_db $database [file normalize $::env(SPARES_DB)]
set block [[$database getChip] getBlock]

# Read the used spares
set channel [open [file normalize $::env(SPARES_USED)]]
set used {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} { dict set used [lindex $line 0] 1 }
}
close $channel
if {![dict size $used]} { error "$::env(SPARES_USED) lists no spare" }

# Pick an unused gate beside the first used spare
set prefix [regsub {_[a-z0-9]+$} [lindex [lsort -dictionary [dict keys $used]] 0] ""]
set victim ""
foreach kind {nand2 nor2 xor2 aoi21 buf inv} {
  set inst [$block findInst ${prefix}_$kind]
  if {$inst ne "NULL" && ![dict exists $used ${prefix}_$kind]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} { error "$prefix has no unused gate" }
set pin ""
foreach iterm [$victim getITerms] {
  if {[$iterm isInputSignal]} {
    set pin $iterm
    break
  }
}
set net [$pin getNet]
if {$net eq "NULL" || [$net getName] ne "${prefix}_low"} { error "[$victim getName] is not tied to ${prefix}_low" }

# Lift the pin and save the copy
# The spares and their tie nets are dont_touch, which bars the change.
$victim setDoNotTouch 0
$net setDoNotTouch 0
$pin disconnect
puts "spares_used_bad: took [$victim getName]/[[$pin getMTerm] getName] off [$net getName]"
file mkdir [file dirname [file normalize $::env(SPARES_BAD_DB)]]
odb::write_db $database [file normalize $::env(SPARES_BAD_DB)]
puts "spares_used_bad: saved $::env(SPARES_BAD_DB)"
