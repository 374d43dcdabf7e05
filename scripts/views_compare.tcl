lassign $argv check_dir
set failures 0
proc fail {check message} {
  global failures
  puts "VIEWS FAIL $check: $message"
  incr failures
}

# ARC FILES
proc read_arcs {path} {
  set arcs {}
  if {![file isfile $path] || [file size $path] == 0} {
    fail files "$path is missing or empty"
    return $arcs
  }
  set handle [open $path]
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^(setup|hold|output) (\S+) (-?\d+\.\d+|none|other_clock)$} $line -> kind port value]} {
      dict set arcs $kind $port $value
    } elseif {[regexp {^(size|outline|die) (\d+\.\d+) (\d+\.\d+)$} $line -> kind width height]} {
      dict set arcs $kind [list $width $height]
    } else {
      fail files "unparsed line $line_number of $path: '$line'"
    }
  }
  close $handle
  return $arcs
}

# OUTLINE
set model [read_arcs $check_dir/model_slow.txt]
set block [read_arcs $check_dir/block_slow.txt]
if {[dict exists $model size] && [dict exists $model outline] && [dict exists $block die]} {
  lassign [dict get $model size] width height
  if {[dict get $model size] ne [dict get $block die] || [dict get $model size] ne [dict get $model outline]} {
    fail size "abstract $width x $height um, final database's die [join [dict get $block die] { x }] um, frozen outline [join [dict get $model outline] { x }] um"
  } else {
    puts "VIEWS PASS size: abstract $width x $height um, as the final database's die and the frozen outline"
  }
} else {
  fail size "no abstract size, die or outline in the arc files"
}

# PORT TIMING
# A model figure agrees when it is within 1 ps or 1% of the block's own figure. The
# difference is the model's figure less the block's, so a negative one is optimistic.
proc compare_arcs {model block kind} {
  set misses {}
  set worst 0.0
  set worst_port ""
  dict for {port expected} [dict get $block $kind] {
    if {![dict exists $model $kind $port]} {
      lappend misses "$port has no model figure"
      continue
    }
    set found [dict get $model $kind $port]
    if {![string is double -strict $expected] || ![string is double -strict $found]} {
      lappend misses "$port: model $found, block $expected"
      continue
    }
    set difference [expr {$found - $expected}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_port $port
    }
    if {abs($difference) > max(1.0, 0.01 * abs($expected))} {
      lappend misses [format "%s model %.1f ps, block %.1f ps" $port $found $expected]
    }
  }
  if {[dict exists $model $kind]} {
    dict for {port found} [dict get $model $kind] {
      if {![dict exists $block $kind $port]} {
        lappend misses "$port has a model figure but none in the block"
      }
    }
  }
  return [list $misses $worst $worst_port]
}

# Each arc is checked twice, with the model as written and with the model derated as the hub
# derates its cells. A setup or hold value of the model must hold the block's OCV on its own,
# since no cell derate reaches it, so both of its lines are held to the block timed with the
# function SDC's OCV. A clock-to-output arc takes its OCV from the hub's derate, so as written
# it is held to the block without OCV.
foreach corner {slow fast} {
  set model [read_arcs $check_dir/model_$corner.txt]
  set block [read_arcs $check_dir/block_$corner.txt]
  set model_raw [read_arcs $check_dir/model_${corner}_raw.txt]
  set block_raw [read_arcs $check_dir/block_${corner}_raw.txt]
  foreach {kind label} {setup "input setup" hold "input hold" output "clock-to-output"} {
    if {$kind eq "output"} {
      set raw_reference [list $block_raw "the block without OCV, the model as written"]
    } else {
      set raw_reference [list $block "the block with the function SDC's OCV, the model as written"]
    }
    foreach {check model_arcs block_arcs condition} [list \
        "$corner $kind" $model_raw {*}$raw_reference \
        "$corner $kind OCV" $model $block "the block with the function SDC's OCV, the model derated as the hub derates it"] {
      if {![dict exists $block_arcs $kind]} {
        fail $check "the block timing has no $label figure"
        continue
      }
      lassign [compare_arcs $model_arcs $block_arcs $kind] misses worst worst_port
      set count [dict size [dict get $block_arcs $kind]]
      if {[llength $misses]} {
        fail $check [format "%d of %d ports off against %s, largest difference %+.2f ps at %s, first: %s" \
          [llength $misses] $count $condition $worst $worst_port [join [lrange $misses 0 1] {; }]]
      } else {
        puts [format "VIEWS PASS %s: %d ports within 1 ps or 1%% of %s, largest difference %+.2f ps at %s" \
          $check $count $condition $worst $worst_port]
      }
    }
  }
}
exit [expr {$failures ? 1 : 0}]
