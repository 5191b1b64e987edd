source flow/$::env(LEVEL)/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set_thread_count $::env(NUM_THREADS)
set out $::env(FLOW_OUT)

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $design
set block [ord::get_db_block]

# scan twins
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# Each flop is replaced by a new instance of the same name. SCD takes the D net until the chains are
# stitched after placement, so the chain order costs no wire here.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $connections D]
  lappend flops $twin
}
puts "scan: [llength $flops] flops replaced"

# Clock gates from synthesis have their test pin tied low. Each is joined to test_mode or scan_en,
# so that shift edges pass every gate.
set test_enable ""
set tied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
  }
  if {$net ne "NULL" && ($driver eq "" || [$driver getName] ne "sg13g2_tielo")} {
    continue
  }
  if {$test_enable eq ""} {
    set test_enable [odb::dbNet_create $block scan_clock_gate_test]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] scan_clock_gate_test_or]
    [$gate findITerm A] connect $test_mode
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $test_enable
  }
  $pin disconnect
  $pin connect $test_enable
  incr tied
}
puts "scan: $tied clock gates joined to test_mode or scan_en"

# tie cells left without a load
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_tielo { set net [[$inst findITerm L_LO] getNet] }
    sg13g2_tiehi { set net [[$inst findITerm L_HI] getNet] }
    default { continue }
  }
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set domains {}
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {$port eq ""} {
    error "scan: no clock port found for [$flop getName]"
  }
  dict lappend domains $port [$flop getName]
}

# Chains are stitched by location after placement. Here each clock domain gets its share of the free
# scan ports, at least one chain for every 512 flops, and the spare ports go to the longest chains.
set free {}
set width [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]]
for {set bit 0} {$bit < $width} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} {
    lappend free $bit
  }
}
set chains {}
dict for {port names} $domains {
  dict set chains $port [expr {([llength $names] + 511) / 512}]
}
set used [tcl::mathop::+ {*}[dict values $chains]]
if {$used > [llength $free]} {
  error "scan: $used chains needed, [llength $free] scan ports free"
}
while {$used < [llength $free]} {
  set longest ""
  dict for {port count} $chains {
    set length [expr {double([llength [dict get $domains $port]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $port
      set longest_length $length
    }
  }
  dict incr chains $longest
  incr used
}

set plan [open $out/2_scan.chains.tsv w]
puts $plan "chain\tdomain\tflops"
set reserved {}
set index 0
dict for {port count} [lsort -stride 2 $chains] {
  set total [llength [dict get $domains $port]]
  for {set k 0} {$k < $count} {incr k} {
    set bit [lindex $free $index]
    set length [expr {($total * ($k + 1)) / $count - ($total * $k) / $count}]
    puts $plan "$bit\t$port\t$length"
    lappend reserved "$bit:$port"
    incr index
  }
}
close $plan
odb::dbStringProperty_create $block scan_chains [join $reserved " "]
puts "scan: chains [join $reserved " "]"

write_db $out/2_scan.odb
