proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

set timing_mode [setting HOLD_MODE]
if {$timing_mode ni {flow func shift}} {
  error "HOLD_MODE is $timing_mode, not flow, func or shift"
}
set database [need_file [setting TOP_ODB]]
set pattern [setting HOLD_PATTERN {(^|/)hold(_mend_)?[0-9]+$}]
set out [setting HOLD_OUT build/sta/hold_buffers]
suppress_message STA 1212

# sign-off's copies of the sequential libraries drop a condition on the clock gate's arcs. With the
# stock ones the shift mode's constant on the gate's test input stops the rising edge of every gated
# clock, so the copies are read where present.
set copies [setting HOLD_LIBERTY_COPIES]
foreach library [setting HOLD_LIBS] {
  set copy $copies[regsub {\.gz$} $library {}]
  read_liberty [need_file [expr {[file readable $copy] ? $copy : $library}]]
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne "wge"} {
  error "$database holds [$block getName], not wge"
}
set dbu [$block getDbUnitsPerMicron]

# hold buffers by name
set buffers {}
foreach instance [$block getInsts] {
  if {[regexp $pattern [$instance getName]]} {
    dict set buffers $instance 1
  }
}
if {![dict size $buffers]} {
  error "no instance of $database matches $pattern"
}

proc signal_pins {instance} {
  set inputs {}
  set outputs {}
  foreach pin [$instance getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isInputSignal]} {
      lappend inputs $pin
    } elseif {[$pin isOutputSignal]} {
      lappend outputs $pin
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "[$instance getName] ([[$instance getMaster] getName]) is no buffer"
  }
  return [concat $inputs $outputs]
}

proc pin_name {pin} {
  return [string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]
}

# chains, each from a buffer whose driver is no hold buffer to the first pin that is no hold buffer's
set chains {}
dict for {instance _} $buffers {
  set driver [[[lindex [signal_pins $instance] 0] getNet] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $buffers [$driver getInst]]} {
    continue
  }
  set chain {}
  set next $instance
  while {$next ne ""} {
    lappend chain $next
    set output [lindex [signal_pins $next] 1]
    set next ""
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output || ![dict exists $buffers [$load getInst]]} {
        continue
      }
      if {$next ne ""} {
        error "[[$output getInst] getName] drives two hold buffers, and branched chains are not traced"
      }
      set next [$load getInst]
    }
  }
  lappend chains $chain
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$chained != [dict size $buffers]} {
  error "[dict size $buffers] hold buffers, but the chains hold $chained"
}

# start of each chain, and the loads of each buffer that are no hold buffers
proc chain_start {chain} {
  set net [[lindex [signal_pins [lindex $chain 0]] 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [pin_name $driver]
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return [$port getName]
    }
  }
  error "[[lindex $chain 0] getName] has an undriven input"
}

proc exit_loads {instance} {
  set output [lindex [signal_pins $instance] 1]
  set loads {}
  foreach pin [[$output getNet] getITerms] {
    if {$pin ne $output && ![dict exists $::buffers [$pin getInst]]} {
      lappend loads [list [pin_name $pin] [[[$pin getInst] getMaster] getName]]
    }
  }
  foreach port [[$output getNet] getBTerms] {
    lappend loads [list [$port getName] port]
  }
  return $loads
}

# standard cells as the cell mix counts them, and the buffers that each repair added against its log
if {$timing_mode eq "flow"} {
  set cell_count 0
  set cell_area 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set type [$master getType]
    if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
      incr cell_count
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }

  # each buffer belongs to the first stage whose database holds it, and the last stage takes the
  # rest; every stage's count must match the buffers that its log reports
  set stages [setting HOLD_STAGES]
  if {[llength $stages] % 3 || [llength $stages] < 3} {
    error "HOLD_STAGES is not a list of stage, database and log"
  }
  set stage_of {}
  foreach {stage stage_database log} [lrange $stages 0 end-3] {
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db [need_file $stage_database]
    foreach instance [[[$stage_db getChip] getBlock] getInsts] {
      set name [$instance getName]
      if {[regexp $pattern $name] && ![dict exists $stage_of $name]} {
        dict set stage_of $name $stage
      }
    }
    odb::dbDatabase_destroy $stage_db
  }
  set last_stage [lindex $stages end-2]
  set found [dict create]
  foreach {stage _ _} $stages {
    dict set found $stage 0
  }
  foreach instance [dict keys $buffers] {
    set name [$instance getName]
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $last_stage
    }
    dict incr found [dict get $stage_of $name]
  }

  set counts [dict create cells $cell_count cell_area [format %.4f $cell_area] \
    stages [list [lmap {stage _ _} $stages {set stage}]]]
  set mismatch {}
  foreach {stage _ log} $stages {
    set handle [open [need_file $log]]
    set text [read $handle]
    close $handle
    # a hold round counts every cell that it added, its mend's too. The resizer's own line gives the
    # buffers of its last pass alone, 80 of the 387 that a round of run release-1.3-2 inserted in
    # several passes, so it serves only the stages of the flow, which repaired in one pass
    set added [regexp -all -inline {FLW-0972\] hold eco: ([0-9]+) buffers added} $text]
    set inserted [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text]
    if {[llength $added]} {
      set numbers $added
    } elseif {[llength $inserted] || [regexp {No hold violations found} $text]} {
      set numbers $inserted
    } else {
      error "$log reports no hold repair"
    }
    set count 0
    foreach {_ number} $numbers {
      incr count $number
    }
    dict set counts found_$stage [dict get $found $stage]
    dict set counts logged_$stage $count
    if {$count != [dict get $found $stage]} {
      lappend mismatch "$stage: [dict get $found $stage] found, $count in $log"
    }
  }
  file mkdir $out
  set handle [open $out/database.txt w]
  dict for {key value} $counts {
    puts $handle "$key $value"
  }
  close $handle
  if {[llength $mismatch]} {
    error "the hold buffers matching $pattern differ from the repairs' logs ([join $mismatch {; }])"
  }
}

# sign-off's parasitics; ports without loads and the tree builder's dummy loads drive nothing
read_spef [need_file [setting HOLD_SPEF]]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
      continue
    }
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1} {
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing]} {
  error "[llength $missing] drivers have no parasitics ([join [lrange $missing 0 2] {, }])"
}

set ::clock_tree_built 1
read_sdc [need_file [setting HOLD_SDC constraints/wge_$timing_mode.sdc]]
set_propagated_clock [all_clocks]
sta::find_timing

# unconstrained pins read as a huge slack
proc pin_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {abs($slack) > 1e6 ? "none" : [format %.2f $slack]}]
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# one line per buffer, in chain order. A chain can feed loads between its buffers, and the buffers
# between two such taps carry the same paths, so the flow's mode finds the worst path once for each run.
file mkdir $out
set handle [open $out/$timing_mode.tsv w]
set columns {chain position buffer area delay slack exit_slack}
if {$timing_mode eq "flow"} {
  lappend columns stage start loads path_start start_kind path_end end_kind launch capture path_slack
}
puts $handle [join $columns \t]
foreach chain $chains {
  set first [[lindex $chain 0] getName]
  set worst ""
  set position 0
  foreach instance $chain {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lassign [lmap pin [signal_pins $instance] {pin_name $pin}] input output
    set edge [get_timing_edges -from [get_pins $input] -to [get_pins $output]]
    set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    set loads [exit_loads $instance]
    set exit_slack none
    foreach load $loads {
      set name [lindex $load 0]
      set slack [pin_slack [expr {[lindex $load 1] eq "port" ? [get_ports $name] : [get_pins $name]}]]
      if {$slack ne "none" && ($exit_slack eq "none" || $slack < $exit_slack)} {
        set exit_slack $slack
      }
    }
    set row [list $first [incr position] [string map {\\ {}} [$instance getName]] [format %.4f $area] \
      [format %.2f $delay] [pin_slack [get_pins $output]] $exit_slack]

    if {$timing_mode eq "flow"} {
      lappend row [dict get $stage_of [$instance getName]] [chain_start $chain] \
        [expr {[llength $loads] ? [join [lmap load $loads {join $load :}] ,] : "-"}]

      # the worst path through the run, which the repair worked on
      if {$worst eq ""} {
        set worst [list - - - - - - -]
        set paths [find_timing_paths -through [get_pins $input] -path_delay min -group_path_count 1]
        set found ""
        foreach path $paths {
          if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
            set found $path
          }
        }
        if {$found ne ""} {
          set start [get_property $found startpoint]
          set end [get_property $found endpoint]
          set clocks [lmap property {startpoint_clock endpoint_clock} {
            set clock [get_property $found $property]
            expr {$clock eq "" ? "-" : [get_name $clock]}
          }]
          set worst [list [get_full_name $start] [kind $start] [get_full_name $end] [kind $end] {*}$clocks \
            [format %.2f [get_property $found slack]]]
        }
      }
      lappend row {*}$worst
      if {[llength $loads]} {
        set worst ""
      }
    }
    puts $handle [join $row \t]
  }
}
close $handle
puts "$timing_mode: [llength $chains] chains, [dict size $buffers] hold buffers, $out/$timing_mode.tsv"
