# Placed layout with one fault among its spares, chosen by SPOIL

set platform $::env(PLATFORM_DIR)
read_lef [lindex [glob $platform/lef/*tech*.lef] 0]
foreach lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef \
  $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_root.tcl

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "No $name in $::env(CHECK_DEF)."
  }
  return $inst
}

switch $::env(SPOIL) {
  missing {
    odb::dbInst_destroy [spare spare_access0_xor2_0]
  }

  off_chain {
    # The flop must sit inside its chain, away from the scan ports, so that
    # its neighbours can be linked past it
    set flop ""
    for {set index 0} {$index < 8 && $flop eq ""} {incr index} {
      set inst [spare spare_access0_flop_$index]
      set before [[$inst findITerm SI] getNet]
      set after [[$inst findITerm QN] getNet]
      if {$before ne "NULL" && $after ne "NULL" && [llength [$before getBTerms]] == 0 && [llength [$after getBTerms]] == 0} {
        set flop $inst
      }
    }
    if {$flop eq ""} {
      error "No spare flop of access0 inside a chain."
    }
    foreach iterm [$after getITerms] {
      if {[$iterm getInst] eq $flop} continue
      $iterm disconnect
      $iterm connect $before
    }
    [$flop findITerm SI] disconnect
    [$flop findITerm QN] disconnect
    odb::dbNet_destroy $after
    puts "[$flop getName] is off its chain, its SI open"
  }

  foreign_tie {
    set input [[spare spare_access0_nand2_0] findITerm A]
    $input disconnect
    $input connect [[[spare spare_access1_tie_0] findITerm L] getNet]
  }

  gated_clock {
    set gated ""
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "core_clk"} {
        set gated [[$inst findITerm GCLK] getNet]
        break
      }
    }
    if {$gated eq "" || $gated eq "NULL"} {
      error "No core_clk clock gate with a leaf."
    }
    set clk [[spare spare_access0_flop_1] findITerm CLK]
    $clk disconnect
    $clk connect $gated
  }

  open_output {
    set pin [[[spare spare_access0_nand2_1] findITerm Y] getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] >= [$pin xMin] && [$box yMin] >= [$pin yMin] && [$box xMax] <= [$pin xMax] && [$box yMax] <= [$pin yMax]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }

  closed_way_up {
    set pin [[[spare spare_access0_nand2_1] findITerm Y] getBBox]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne "M3"} continue
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        odb::dbObstruction_destroy $obstruction
      }
    }
  }

  default {
    error "Unknown SPOIL $::env(SPOIL)."
  }
}
write_def $::env(SPOILED_DEF)
