# Scan flop swap
# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has
# only QN, as DFFHQN does, so D and QN keep their nets and the function is
# unchanged while scan_en is low. SE goes to scan_en now and SI stays open
# until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 921 "The design has no scan_en port."
}
set scan_en [$scan_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {![string match SDFH* [$master getName]]} {
      lappend left "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "No SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
if {[llength $left] > 0} {
  utl::error FLW 923 "Registers without a scan twin: [lrange $left 0 9]"
}

# Clock gates pass the clock while scan_en is high
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set old [$se getNet]
  if {$old eq $scan_en} continue
  if {$old ne "NULL"} {
    $se disconnect
    lappend ties $old
  }
  $se connect $scan_en
  incr gates
}

# Tie cells left without a load go
set removed 0
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}

utl::info FLW 924 "Swapped $swapped flops for scan flops, $gates clock gates on scan_en, $removed tie cells removed."
