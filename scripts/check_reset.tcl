source scripts/flat_load.tcl
set mode [setting MODE func]
set ::env(MODE) $mode
set out [setting OUT build/checks]
set recovery_report [setting RECOVERY $out/flat_${mode}_slow.recovery]
set reset_port por_n
interp recursionlimit {} 100000

# boolean functions of the library, as nested lists
proc tokens {text} {
  set result {}
  foreach {token -} [regexp -all -inline {([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])} $text] {
    lappend result $token
  }
  return $result
}

proc parse_function {text} {
  global parse_tokens parse_at
  set parse_tokens [tokens $text]
  set parse_at 0
  set tree [parse_or]
  if {$parse_at != [llength $parse_tokens]} {
    error "unparsed function \"$text\""
  }
  return $tree
}

proc peek {} {
  global parse_tokens parse_at
  return [lindex $parse_tokens $parse_at]
}

proc take {} {
  global parse_tokens parse_at
  set token [lindex $parse_tokens $parse_at]
  incr parse_at
  return $token
}

proc parse_or {} {
  set terms [list [parse_and]]
  while {[peek] in {+ |}} {
    take
    lappend terms [parse_and]
  }
  return [expr {[llength $terms] == 1 ? [lindex $terms 0] : [list or {*}$terms]}]
}

# adjacent operands are a product, as in the library's own syntax
proc parse_and {} {
  set terms [list [parse_xor]]
  while {[peek] in {* &} || [regexp {^([A-Za-z_01(!])} [peek]]} {
    if {[peek] in {* &}} {
      take
    }
    lappend terms [parse_xor]
  }
  return [expr {[llength $terms] == 1 ? [lindex $terms 0] : [list and {*}$terms]}]
}

proc parse_xor {} {
  set tree [parse_unary]
  while {[peek] eq "^"} {
    take
    set tree [list xor $tree [parse_unary]]
  }
  return $tree
}

proc parse_unary {} {
  if {[peek] eq "!"} {
    take
    return [list not [parse_unary]]
  }
  set token [take]
  if {$token eq "("} {
    set tree [parse_or]
    if {[take] ne ")"} {
      error "unbalanced parentheses"
    }
  } elseif {$token in {0 1}} {
    set tree [list const $token]
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set tree [list var $token]
  } else {
    error "unexpected \"$token\""
  }
  while {[peek] eq "'"} {
    take
    set tree [list not $tree]
  }
  return $tree
}

# three-valued evaluation; the command looks up each variable only when it is needed
proc evaluate {tree lookup} {
  switch [lindex $tree 0] {
    const {
      return [lindex $tree 1]
    }
    var {
      return [{*}$lookup [lindex $tree 1]]
    }
    not {
      return [string map {0 1 1 0} [evaluate [lindex $tree 1] $lookup]]
    }
    and {
      set result 1
      foreach term [lrange $tree 1 end] {
        set value [evaluate $term $lookup]
        if {$value eq "0"} {
          return 0
        }
        if {$value eq "X"} {
          set result X
        }
      }
      return $result
    }
    or {
      set result 0
      foreach term [lrange $tree 1 end] {
        set value [evaluate $term $lookup]
        if {$value eq "1"} {
          return 1
        }
        if {$value eq "X"} {
          set result X
        }
      }
      return $result
    }
    xor {
      set left [evaluate [lindex $tree 1] $lookup]
      set right [evaluate [lindex $tree 2] $lookup]
      if {"X" in [list $left $right]} {
        return X
      }
      return [expr {$left ^ $right}]
    }
  }
}

proc variables {tree} {
  switch [lindex $tree 0] {
    const {
      return {}
    }
    var {
      return [list [lindex $tree 1]]
    }
    default {
      set names {}
      foreach term [lrange $tree 1 end] {
        lappend names {*}[variables $term]
      }
      return [lsort -unique $names]
    }
  }
}

proc lookup_in {values name} {
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  return X
}

# the variables whose value can change the function, once the constant ones are fixed
proc relevant {tree constants} {
  set free {}
  foreach name [variables $tree] {
    if {![dict exists $constants $name]} {
      lappend free $name
    }
  }
  set result {}
  foreach name $free {
    set others [lsearch -all -inline -exact -not $free $name]
    for {set bits 0} {$bits < (1 << [llength $others])} {incr bits} {
      set values $constants
      set index 0
      foreach other $others {
        dict set values $other [expr {($bits >> $index) & 1}]
        incr index
      }
      dict set values $name 0
      set low [evaluate $tree [list lookup_in $values]]
      dict set values $name 1
      if {$low ne [evaluate $tree [list lookup_in $values]]} {
        lappend result $name
        break
      }
    }
  }
  return $result
}

# storage group of a sequential cell, from its own description in the library
proc read_library_text {} {
  global cell_lib library_text
  set handle [open [readable $cell_lib(slow)]]
  set library_text [read $handle]
  close $handle
}

proc storage_of {cell_name} {
  global library_text storage
  if {[info exists storage($cell_name)]} {
    return $storage($cell_name)
  }
  set result {}
  if {[regexp -indices "cell \\(\"?$cell_name\"?\\) \\x7b" $library_text header]} {
    set start [lindex $header 1]
    set next [string first "  cell (" $library_text $start]
    if {$next < 0} {
      set next [string length $library_text]
    }
    set body [string range $library_text $start $next]
    if {[regexp {\n\s*(ff|latch) \(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\) \{([^\}]*)\}} $body -> kind state inverse group]} {
      dict set result kind $kind
      dict set result state $state
      dict set result inverse $inverse
      foreach attribute {clear preset next_state clocked_on data_in enable clear_preset_var1} {
        if {[regexp "\\m$attribute : \"?(\[^\";\]*)\"?;" $group -> value]} {
          dict set result $attribute [string trim $value]
        }
      }
    }
  }
  set storage($cell_name) $result
  return $result
}

proc output_function {port} {
  global functions
  if {![info exists functions($port)]} {
    set text [sta::LibertyPort_function $port]
    set functions($port) [expr {$text eq "" ? "" : [parse_function $text]}]
  }
  return $functions($port)
}

# graph helpers
proc vertex_of {pin} {
  return [lindex [sta::Pin_vertices $pin] end]
}

proc driver_of {pin} {
  set edges [[vertex_of $pin] in_edge_iterator]
  set driver NULL
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from_pin]
    }
  }
  $edges finish
  return $driver
}

proc constant_of {pin} {
  set value [sta::pin_sim_logic_value $pin]
  return [expr {$value in {0 1} ? $value : ""}]
}

proc is_register_output {pin} {
  set edges [[vertex_of $pin] in_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {{Reg Clk to Q} {Reg Set/Clr} {Latch D to Q} {Latch En to Q}}} {
      set found 1
    }
  }
  $edges finish
  return $found
}

proc pin_of {inst name} {
  return [$inst find_pin $name]
}

# where a load pin's value comes from, through combinational cells that the mode's constants leave
# open: the reset port, another port, a register, a constant or nothing
proc sources {pin} {
  global source_memo
  if {[constant_of $pin] ne ""} {
    return [list [list constant [constant_of $pin]]]
  }
  set driver [driver_of $pin]
  if {$driver eq "NULL"} {
    return [list [list undriven [get_full_name $pin]]]
  }
  if {[info exists source_memo($driver)]} {
    return $source_memo($driver)
  }
  set source_memo($driver) {}
  if {[constant_of $driver] ne ""} {
    set result [list [list constant [constant_of $driver]]]
  } elseif {[$driver is_top_level_port]} {
    set result [list [list port [get_full_name $driver]]]
  } elseif {[is_register_output $driver]} {
    set result [list [list register [$driver instance]]]
  } else {
    set result {}
    set edges [[vertex_of $driver] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge is_disabled_constant]} {
        continue
      }
      set from [$edge from_pin]
      if {[constant_of $from] ne ""} {
        continue
      }
      lappend result {*}[sources $from]
    }
    $edges finish
    set result [lsort -unique $result]
    if {![llength $result]} {
      set result [list [list opaque [get_full_name $driver]]]
    }
  }
  set source_memo($driver) $result
  return $result
}

# values by cycle
# cycle -1 has por_n low, from cycle 0 on it is high, and the k-th rising edge of every clock falls
# between cycles k-1 and k
proc net_value {pin cycle} {
  set constant [constant_of $pin]
  if {$constant ne ""} {
    return $constant
  }
  set driver [driver_of $pin]
  if {$driver eq "NULL"} {
    return X
  }
  return [driver_value $driver $cycle]
}

proc driver_value {driver cycle} {
  global value_memo reset_port
  set key $driver,$cycle
  if {[info exists value_memo($key)]} {
    return $value_memo($key)
  }
  set constant [constant_of $driver]
  if {$constant ne ""} {
    set value $constant
  } elseif {[$driver is_top_level_port]} {
    set value [expr {[get_full_name $driver] eq $reset_port ? ($cycle < 0 ? 0 : 1) : "X"}]
  } else {
    set inst [$driver instance]
    set cell [$inst liberty_cell]
    set tree [output_function [$driver liberty_port]]
    set group [storage_of [sta::LibertyCell_name $cell]]
    if {$tree eq ""} {
      set value X
    } elseif {[dict exists $group kind] && [dict get $group kind] eq "ff"} {
      set value [evaluate $tree [list storage_value $inst $group $cycle]]
    } elseif {[dict exists $group kind]} {
      set value X
    } else {
      set value [evaluate $tree [list input_value $inst $cycle]]
    }
  }
  set value_memo($key) $value
  return $value
}

proc input_value {inst cycle name} {
  return [net_value [pin_of $inst $name] $cycle]
}

# a flop holds what its asynchronous pins force, else the next state sampled at the last edge
proc storage_value {inst group cycle name} {
  set state [flop_state $inst $group $cycle]
  if {$name eq [dict get $group state]} {
    return $state
  }
  if {$name eq [dict get $group inverse]} {
    return [string map {0 1 1 0} $state]
  }
  return X
}

proc forced {inst group cycle} {
  set lookup [list input_value $inst $cycle]
  set clear [expr {[dict exists $group clear] ? [evaluate [parse_function [dict get $group clear]] $lookup] : 0}]
  set preset [expr {[dict exists $group preset] ? [evaluate [parse_function [dict get $group preset]] $lookup] : 0}]
  if {$clear eq "0" && $preset eq "0"} {
    return {}
  }
  if {$clear eq "1" && $preset eq "0"} {
    return 0
  }
  if {$clear eq "0" && $preset eq "1"} {
    return 1
  }
  return X
}

proc flop_state {inst group cycle} {
  global state_memo
  set key $inst,$cycle
  if {[info exists state_memo($key)]} {
    return $state_memo($key)
  }
  set held [forced $inst $group $cycle]
  if {$held in {0 1}} {
    set state $held
  } else {
    if {$cycle < 0} {
      set next X
    } elseif {$cycle == 0} {
      set next [flop_state $inst $group -1]
    } else {
      set earlier [forced $inst $group [expr {$cycle - 1}]]
      if {$earlier in {0 1}} {
        set next $earlier
      } else {
        set next [evaluate [parse_function [dict get $group next_state]] [list input_value $inst [expr {$cycle - 1}]]]
        if {$earlier eq "X"} {
          set next X
        }
      }
    }
    set state [expr {$held eq "X" ? "X" : $next}]
  }
  set state_memo($key) $state
  return $state
}

# the flops that por_n clears straight from its port, and their stages back to it
proc is_tree_register {inst} {
  global reset_port
  set ports [async_ports [$inst liberty_cell]]
  if {![llength $ports]} {
    return 0
  }
  foreach name $ports {
    if {[sources [pin_of $inst $name]] ne [list [list port $reset_port]]} {
      return 0
    }
  }
  return 1
}

proc stages {inst} {
  global stage_memo qualifiers unexpected
  if {[info exists stage_memo($inst)]} {
    if {$stage_memo($inst) eq "busy"} {
      error "reset registers in a loop at [get_full_name $inst]"
    }
    return $stage_memo($inst)
  }
  set stage_memo($inst) busy
  set group [storage_of [sta::LibertyCell_name [$inst liberty_cell]]]
  set tree [parse_function [dict get $group next_state]]
  set constants {}
  foreach name [variables $tree] {
    set constant [constant_of [pin_of $inst $name]]
    if {$constant ne ""} {
      dict set constants $name $constant
    }
  }
  set depth 0
  foreach name [relevant $tree $constants] {
    foreach source [sources [pin_of $inst $name]] {
      lassign $source kind object
      switch $kind {
        register {
          if {[is_tree_register $object]} {
            set depth [expr {max($depth, [stages $object])}]
          } else {
            dict lappend qualifiers [get_full_name $object] [get_full_name $inst]
          }
        }
        constant {
        }
        default {
          lappend unexpected "[get_full_name $inst]/$name: release from $kind $object"
        }
      }
    }
  }
  if {![llength [relevant $tree $constants]]} {
    set value [evaluate $tree [list lookup_in $constants]]
    if {$value ne "1"} {
      lappend unexpected "[get_full_name $inst]: next state fixed at $value"
    }
  }
  set stage_memo($inst) [expr {$depth + 1}]
  return $stage_memo($inst)
}

# the value of an asynchronous pin that leaves the flop free
proc inactive_value {group name} {
  foreach value {0 1} {
    set free 1
    foreach attribute {clear preset} {
      if {[dict exists $group $attribute] && [evaluate [parse_function [dict get $group $attribute]] [list lookup_in [dict create $name $value]]] ne "0"} {
        set free 0
      }
    }
    if {$free} {
      return $value
    }
  }
  error "no inactive value for $name"
}

proc clock_of {inst} {
  set group [storage_of [sta::LibertyCell_name [$inst liberty_cell]]]
  if {![dict exists $group clocked_on]} {
    return unclocked
  }
  set names [lmap clock [get_property [pin_of $inst [dict get $group clocked_on]] clocks] {get_name $clock}]
  return [expr {[llength $names] ? [join [lsort $names] ,] : "unclocked"}]
}

set release_limit [expr {$mode eq "func" ? 3 : 0}]
set horizon 8
set memories [concat $macros $block_macros]
set qualifiers {}
set unexpected {}
set failures {}
set report {}
set enables {}
set leaves 0
set memory_instances {}

if {[catch {
  read_libraries slow
  read_library_text
  link_flat
  read_sdc [readable [setting TOP_SDC constraints/rch_top.sdc]]

  # every asynchronous pin of every flop, traced to its sources and simulated from the rise of por_n
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set inst [$instances next]
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      lappend unexpected "[get_full_name $inst]: no library cell"
      continue
    }
    if {[sta::LibertyCell_name $cell] in $memories} {
      lappend memory_instances $inst
    }
    set ports [async_ports $cell]
    if {![llength $ports]} {
      continue
    }
    set group [storage_of [sta::LibertyCell_name $cell]]
    if {![dict exists $group kind] || [dict get $group kind] ne "ff"} {
      lappend unexpected "[get_full_name $inst]: [sta::LibertyCell_name $cell] has asynchronous pins but is not a flop"
      continue
    }
    set domain [clock_of $inst]
    foreach name $ports {
      set pin [pin_of $inst $name]
      incr leaves
      set depth 0
      foreach source [sources $pin] {
        lassign $source kind object
        if {$kind eq "port" && $object eq $reset_port} {
          continue
        }
        if {$kind eq "register" && $mode eq "func" && [is_tree_register $object]} {
          set depth [expr {max($depth, [stages $object])}]
          continue
        }
        if {$kind eq "register"} {
          set object [get_full_name $object]
        }
        lappend unexpected "[get_full_name $pin]: from $kind $object"
      }

      # released in the first cycle in which the pin is inactive
      set inactive [inactive_value $group $name]
      if {[net_value $pin -1] ne [expr {1 - $inactive}]} {
        lappend unexpected "[get_full_name $pin]: not asserted while $reset_port is low"
      }
      set released never
      for {set cycle 0} {$cycle <= $horizon} {incr cycle} {
        if {[net_value $pin $cycle] eq $inactive} {
          set released $cycle
          break
        }
      }
      dict lappend report $domain [list $depth $released [get_full_name $pin]]
    }
  }
  $instances finish

  # memory enables must be held off while por_n is low and come only from flops that it clears
  foreach inst $memory_instances {
    set cell [$inst liberty_cell]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set name [sta::LibertyPort_name [$ports next]]
      if {![string match *_MEN $name] || [string match *BIST* $name]} {
        continue
      }
      set pin [pin_of $inst $name]
      if {$pin eq "NULL" || [constant_of $pin] ne ""} {
        continue
      }
      lappend enables [get_full_name $pin]
      if {[net_value $pin -1] ne "0"} {
        lappend unexpected "[get_full_name $pin]: memory enable not held off while $reset_port is low"
      }
      foreach source [sources $pin] {
        lassign $source kind object
        if {$kind ne "register"} {
          lappend unexpected "[get_full_name $pin]: memory enable from $kind $object"
        } elseif {![llength [async_ports [$object liberty_cell]]]} {
          lappend unexpected "[get_full_name $pin]: memory enable from [get_full_name $object], which has no reset"
        }
      }
    }
    $ports finish
  }
} message]} {
  puts "FAIL reset $mode: $message"
  exit 1
}

# recovery and removal by domain, from the flat timing at the slow corner
set slack {}
if {[file readable $recovery_report]} {
  set handle [open $recovery_report]
  while {[gets $handle line] >= 0} {
    lassign $line clock role value
    dict set slack $clock $role $value
  }
  close $handle
} else {
  lappend failures "no recovery report $recovery_report"
}

puts [format "%-6s %-10s %7s %7s %9s %12s %12s" mode domain pins stages released recovery_ns removal_ns]
foreach domain [lsort [dict keys $report]] {
  set rows [dict get $report $domain]
  set worst_stage 0
  set worst_release 0
  set late {}
  foreach row $rows {
    lassign $row depth released pin
    set worst_stage [expr {max($worst_stage, $depth)}]
    if {$released eq "never" || $worst_release eq "never"} {
      set worst_release never
    } else {
      set worst_release [expr {max($worst_release, $released)}]
    }
    if {$depth > $release_limit || $released eq "never" || $released > $release_limit} {
      lappend late "$pin: $depth stages, released in cycle $released"
    }
  }
  set recovery -
  set removal -
  if {[dict exists $slack $domain recovery]} {
    set recovery [format %.3f [dict get $slack $domain recovery]]
  }
  if {[dict exists $slack $domain removal]} {
    set removal [format %.3f [dict get $slack $domain removal]]
  }
  puts [format "%-6s %-10s %7d %7d %9s %12s %12s" $mode $domain [llength $rows] $worst_stage $worst_release $recovery $removal]
  if {$domain eq "unclocked"} {
    lappend failures "[llength $rows] reset pins on flops that no clock reaches"
  }
  foreach line [lrange $late 0 9] {
    lappend failures "$domain $line"
  }
  if {[llength $late] > 10} {
    lappend failures "$domain: [expr {[llength $late] - 10}] more pins beyond $release_limit"
  }
}
puts "$mode: $leaves reset pins, [llength [array names stage_memo]] reset registers, [llength $enables] memory enables"
dict for {source targets} $qualifiers {
  set targets [lsort -unique $targets]
  puts "  release by [llength $targets] reset registers also waits for $source ([lindex $targets 0] first)"
}

set unexpected [lsort -unique $unexpected]
foreach line [lrange $unexpected 0 19] {
  lappend failures $line
}
if {[llength $unexpected] > 20} {
  lappend failures "[expr {[llength $unexpected] - 20}] more unexpected reset sources"
}
foreach failure $failures {
  puts "FAIL reset $mode: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS reset $mode: every reset pin is released within $release_limit cycles of the rise of $reset_port"
