# Scan flops and clock-gate test enables

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Flops
# Synthesis maps every register to DFFHQN, and its scan twin SDFH has the same D, CLK and QN, so
# the swap changes no function while SE is low. The twin has two pins more, which the database
# can't swap in place, so each flop is made again under its own name. SI stays open until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Leftover plain flops would leave a hole in the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}

# Clock gates
# Gates that synthesis inferred have SE tied low. Tie them to scan_en, as the wrapper's gates are,
# so that every gated register shifts.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "scan: $swapped flops swapped to SDFH, $gates clock gates tied to scan_en"
