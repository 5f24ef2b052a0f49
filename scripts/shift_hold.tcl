# Hold buffers on the shift paths of a clock-tree database (openroad -exit)

set database $::env(RESULTS_DIR)/4_cts.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [$net getName]
  }
  return [$driver getName]
}

# Nearest clock gate or group buffer above the flop, else the clock port
proc group_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match *_free* [$driver getName]]} {
      return [$driver getName]
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    set net [$next getNet]
  }
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# Each scan input back to its launch flop or port
set kinds {leaf group other port}
foreach kind $kinds {
  dict set paths $kind 0
  dict set buffered $kind 0
  dict set buffers $kind 0
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set count 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match SDF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match hold* [$driver getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq ""} {
    set kind port
  } elseif {[leaf_of $driver] eq [leaf_of $inst]} {
    set kind leaf
  } elseif {[group_of $driver] eq [group_of $inst]} {
    set kind group
  } else {
    set kind other
  }
  dict incr paths $kind
  dict incr buffers $kind $count
  if {$count} {
    dict incr buffered $kind
  }
}

puts "hold buffers: $hold_buffers"
puts [format "%-28s %8s %14s %14s" "shift paths" paths "with buffers" "hold buffers"]
set names {leaf "within a leaf" group "across leaves of a group" other "across gate groups" port "from a scan input"}
set total 0
foreach kind $kinds {
  puts [format "%-28s %8d %14d %14d" [dict get $names $kind] [dict get $paths $kind] [dict get $buffered $kind] [dict get $buffers $kind]]
  incr total [dict get $buffers $kind]
}
puts "hold buffers on shift paths: $total"
