# every plain flop becomes the scan flop of the same drive and flavour; SDFH has the same
# D, CLK and QN pins, so the data path is unchanged and only SE and SI are added
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    flow_fail "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# synthesis ties the test enable of the clock gates it infers; shift mode needs every
# gate open, so each such pin moves to test_mode and a tie cell left without loads goes
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  flow_fail "test_mode drives nothing, so clock gates can't be opened for shift"
}
set gates_opened 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || $net eq $test_mode_net} continue
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $test_pin disconnect
  $test_pin connect $test_mode_net
  incr gates_opened
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan: $gates_opened clock-gate test enables moved to test_mode, $ties_removed tie cells removed"
