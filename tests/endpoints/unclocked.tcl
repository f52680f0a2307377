# Unclocked flop beside the spares

source [file join [file dirname [info script]] .. .. flow read_design.tcl]
source $flow_dir/endpoints.tcl
read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Check the design as built
if {[catch {check_endpoints placed} message]} {
  puts "endpoints: FAIL, the placed design does not pass: $message"
  exit 1
}

# Tie the clock of one functional flop to a spare group's low tie
# The tie net is dont_touch, as the placement left it, and is freed first.
set flop NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] && ![$inst isDoNotTouch]} {
    set flop $inst
    break
  }
}
set tie [$block findNet [spare_tie_net 0]]
if {$flop eq "NULL" || $tie eq "NULL"} {
  puts "endpoints: FAIL, no functional flop or no net [spare_tie_net 0]"
  exit 1
}
set clock [$flop findITerm CLK]
set clock_net [[$clock getNet] getName]
$tie setDoNotTouch 0
$clock disconnect
$clock connect $tie
puts "endpoints: [$flop getName]/CLK moved from $clock_net to [$tie getName]"

# Check again, which must stop on the unclocked pin
if {![catch {check_endpoints broken} message]} {
  puts "endpoints: FAIL, check_endpoints passed a flop clocked by a spare tie"
  exit 1
}
puts "endpoints: check_endpoints stopped: $message"
if {![regexp {unclocked register} $message] || [string first [string map {\\ {}} [$flop getName]] [string map {\\ {}} $message]] < 0} {
  puts "endpoints: FAIL, the message does not name the unclocked pin of [$flop getName]"
  exit 1
}
puts "endpoints: PASS"
