# Extraction of the routed design, handed to the timer through SPEF.
proc extract_routed {spef} {
  global rcx_rules extract_options
  extract_parasitics -ext_model_file $rcx_rules {*}$extract_options
  write_spef $spef
  read_spef $spef
}

# Reports and figures of a stage, by scene. The figures file holds one name
# and value a line for the run records.
proc stage_reports {stage} {
  global flow_dir reports
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [open $flow_dir/$stage.figures w]

  # AREA
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && ![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match clkbuf_* [$inst getName]] || [string match macro_clock_node_* [$inst getName]]} {
        incr clock_buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $figures "core_cells $cells"
  puts $figures "clock_buffers $clock_buffers"
  puts $figures "cell_area_um2 [format %.0f $cell_area]"
  puts $figures "utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]"

  # SLACK BY SCENE
  foreach side {setup hold} {
    close [open $reports/$stage.$side.rpt w]
  }
  foreach scene [get_scenes] {
    set name [get_property $scene name]
    foreach {side delay} {setup max hold min} {
      set worst [sta::worst_slack_scene $scene $delay]
      set total [sta::total_negative_slack_scene_cmd $scene $delay]
      puts $figures "${side}_wns_${name}_ns [format %.3f [expr {min(0.0, $worst) * 1e9}]]"
      puts $figures "${side}_worst_${name}_ns [format %.3f [expr {$worst * 1e9}]]"
      puts $figures "${side}_tns_${name}_ns [format %.3f [expr {$total * 1e9}]]"
      report_checks -scenes $scene -path_delay $delay -group_path_count 5 -format full_clock_expanded \
        >> $reports/$stage.$side.rpt
    }
  }

  # MACRO PATHS
  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  set read [lindex [find_timing_paths -scenes func_slow -from $macros -path_delay max -sort_by_slack] 0]
  set write [lindex [find_timing_paths -scenes func_slow -to $macros -path_delay max -sort_by_slack] 0]
  puts $figures "macro_read_slack_ns [format %.3f [expr {[$read slack] * 1e9}]]"
  puts $figures "macro_write_slack_ns [format %.3f [expr {[$write slack] * 1e9}]]"
  report_checks -scenes func_slow -from $macros -path_delay max -format full_clock_expanded > $reports/$stage.macro_read.rpt

  # LIMITS
  puts $figures "max_slew_violations [sta::max_slew_violation_count]"
  puts $figures "max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $figures "max_fanout_violations [sta::max_fanout_violation_count]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt

  # CLOCKS
  report_clock_latency > $reports/$stage.clocks.rpt
  report_clock_skew >> $reports/$stage.clocks.rpt
  close $figures
}
