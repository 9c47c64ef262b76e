# Antenna diodes at the SRAMs

# The SRAMs' LEF gives each pin its own gate and part of its metal, but
# check_antennas and repair_antennas leave out the metal inside the macro,
# which takes up to 41% of the limit, and a driver inside it that joins the
# pin only above the layer in question. A diode is put beside each SRAM
# input that logic drives, joined through Metal2 as the pins are, and beside
# each gate that an SRAM output drives. A tied input needs none, since its
# tie cell stands outside the pin halo and its diffusion joins the pin on
# Metal2 as a diode would. Each call adds only the diodes that are missing,
# so that it can follow every repair that adds or moves a gate; the caller
# legalizes the new cells. A diode counts against the fanout limit, so a
# signal net may go over the limit here and the caller splits it with
# repair_macro_diode_fanout below. A clock net at the limit keeps its pins
# bare, since repair leaves clock nets alone.
proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set reach [dbu 20.0]
  set fanout_limit 8
  set added 0
  set full {}

  # Find each pin that needs a diode, with the place beside it
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set south [expr {[$inst getOrient] in {R0 MY}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver $pin
        }
      }
      if {[$iterm isInputSignal]} {
        if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$south} {
          set y [expr {[$box yMin] - [dbu [expr {$::floor(pin_halo) + $row_height}]]}]
        } else {
          set y [expr {[$box yMax] + [dbu $::floor(pin_halo)]}]
        }
        lappend targets [list $net $iterm $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$cell isBlock] && [$cell getName] ne [$master getName]} {
            lassign [[$load getInst] getLocation] x y
            lappend targets [list $net $load $x $y]
          }
        }
      }
    }
  }

  # Add a diode where none stands within reach on the same net
  foreach target $targets {
    lassign $target net iterm x y
    set covered 0
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
      if {[[[$pin getInst] getMaster] getName] eq [$master getName]} {
        lassign [[$pin getInst] getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set covered 1
        }
      }
    }
    if {$covered} {
      continue
    }
    if {$loads >= $fanout_limit && [$net getSigType] eq "CLOCK"} {
      dict set full [$net getName] $loads
      continue
    }
    set name "sram_diode_[incr ::macro_diode_count]"
    while {[$block findInst $name] ne "NULL"} {
      set name "sram_diode_[incr ::macro_diode_count]"
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
  utl::info FLW 1070 "Added $added antenna diodes at the SRAMs ([llength $targets] pins need one)"
  if {[dict size $full] > 0} {
    utl::warn FLW 1071 "No diode added on [dict size $full] clock nets at the fanout limit: [dict keys $full]"
  }
  return $added
}

# Split the signal nets that carry a diode and have more loads than the
# fanout limit, and no other net: every other net is held with dont_touch
# while repair_design runs with the caller's options, so that the repair
# does not act on the estimate of wires that the diodes leave as they were.
# Return the number of nets split.
proc repair_macro_diode_fanout {args} {
  set block [ord::get_db_block]
  set master_name sg13g2_antennanp
  set fanout_limit 8
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set diode 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
      if {[[[$pin getInst] getMaster] getName] eq $master_name} {
        set diode 1
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$diode && $loads > $fanout_limit} {
      dict set over [$net getName] $loads
    }
  }
  utl::info FLW 1074 "Nets with a diode over the fanout limit: [dict size $over] [dict keys $over]"
  if {[dict size $over] == 0} {
    return 0
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $over [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design {*}$args
  foreach net $held {
    $net setDoNotTouch 0
  }
  return [dict size $over]
}

if {![info exists ::macro_diode_count]} {
  set ::macro_diode_count 0
}
