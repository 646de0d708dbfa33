# Timing ECO session setup
source flow/settings.tcl
set read_views 0
if {![info exists corners]} {
  set corners $flow_corners
}
source flow/platform.tcl

# The ECO revision times the core clock at the period in CORE_PERIOD. The session stops when it is unset, so that
# a round never repairs against the base's 938 ps by accident.
if {![info exists ::env(CORE_PERIOD)]} {
  error "CORE_PERIOD is not set; the ECO revision is timed at 909 ps"
}
set eco_period $::env(CORE_PERIOD)
set eco_mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]

# Open a routed database in one mode with its extracted parasitics, one SPEF for every corner
proc open_eco {db spef {edit 0}} {
  read_db $db

  # A session that edits the design takes out the fill while no net is estimated yet. Taken out later, the fill's
  # supply pins leave nets marked for a new estimate, and the repair stops with EST-0104.
  if {$edit} {
    remove_fillers
  }
  set_vt_plan
  set_flow_rc
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # A session that edits the design estimates every net from the placement first, so that each net it changes
  # is estimated again while the others keep their extracted parasitics.
  if {$edit} {
    estimate_parasitics -placement
  }

  # Read the parasitics ahead of the constraints, whose port budgets count from the mean clock arrival that the
  # wires give.
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/$::eco_mode.sdc

  # check that the SDC took the period from the environment
  if {$::eco_mode eq "func"} {
    set period [get_property [get_clocks core_clk] period]
    if {abs($period - $::eco_period) > 0.01} {
      error "core_clk has a period of $period ps in constraints/func.sdc, not CORE_PERIOD $::eco_period ps"
    }
  }
}

# Failing endpoints of one corner: max for setup, min for hold
proc failing_ends {corner side {limit 100000}} {
  sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count $limit -endpoint_path_count 1 \
    -slack_max 0
}

# Standard cells with signal pins (no tap or fill), the SLVT cells among them, and the macros
proc cell_counts {} {
  set cells 0
  set slvt 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  list $cells $slvt $macros
}

# Timing figures of the mode at every corner, and the SLVT share, as a dict
proc eco_figures {} {
  set figures [dict create mode $::eco_mode period_ps $::eco_period]
  foreach corner $::corners {
    dict set figures setup_wns_$corner [format %.1f [sta::worst_slack -max -scene $corner]]
    dict set figures setup_tns_$corner [format %.1f [sta::total_negative_slack -max -scene $corner]]
    dict set figures setup_failing_$corner [llength [failing_ends $corner max]]
    dict set figures hold_wns_$corner [format %.1f [sta::worst_slack -min -scene $corner]]
    dict set figures hold_tns_$corner [format %.1f [sta::total_negative_slack -min -scene $corner]]
    dict set figures hold_failing_$corner [llength [failing_ends $corner min]]
  }
  lassign [cell_counts] cells slvt macros
  dict set figures cells $cells
  dict set figures macros $macros
  dict set figures slvt_cells $slvt
  dict set figures slvt_share_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]
  return $figures
}

# Write a figures dict, one name and value a line
proc write_figures {figures file} {
  set handle [open $file w]
  dict for {name value} $figures {
    puts $handle "$name $value"
  }
  close $handle
}
