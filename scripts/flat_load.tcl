set folder $::env(FLAT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions { u_position0 u_position1 u_position2 u_position3 }

proc fail { message } {
  puts "$::check $::mode $::corner: FAIL $message"
  exit 1
}

# inputs
# the mode's constraints, unless a test names others
set sdc [expr { [info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/wce_top_$mode.sdc" }]
set libraries $::env(FLAT_[string toupper $corner]_LIBS)
if { ![regexp "(${corner}_\[^/.\]+)\\.lib\$" [lindex $libraries 0] -> corner_name] } {
  fail "the first library of the corner, [lindex $libraries 0], does not name it"
}
foreach file [list $folder/wce_position.v $folder/wce_top.v $folder/wce_position_$corner.spef \
                $folder/wce_top_$corner.spef $folder/wce_position.source $folder/wce_top.source $sdc {*}$libraries] {
  if { ![file readable $file] } {
    fail "missing $file"
  }
}
set sources {}
foreach level { wce_top wce_position } {
  set stream [open $folder/$level.source]
  lappend sources [string trim [read $stream]]
  close $stream
}

# design, four partitions linked into the top
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
# openroad links against LEF, which sta cannot read and the router does without
if { [info commands read_lef] ne "" && [info exists ::env(FLAT_LEFS)] } {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
}
read_verilog $folder/wce_position.v
read_verilog $folder/wce_top.v
# openroad and the router flatten the netlist unless told to keep the
# hierarchy, sta keeps it
if { [catch {
  if { [info commands ::ord::get_db] ne "" } {
    link_design -hier wce_top
  } else {
    link_design wce_top
  }
} message] } {
  fail "the netlists do not link: $message"
}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if { ![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "" } {
    lappend unlinked [get_full_name $instance]
  }
}
if { [llength $unlinked] } {
  fail "[llength $unlinked] instances have no Liberty cell or netlist, such as [lrange $unlinked 0 4]"
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  # openroad gives each copy a module of its own, named after the instance
  if { [llength $instance] != 1 || ![string match wce_position* [get_property $instance ref_name]]
       || ![get_property $instance is_hierarchical] } {
    fail "$partition is not linked to the partition's netlist"
  }
}

# parasitics, then constraints, then parasitics again
# Port budgets refer to the register nearest the mean clock arrival, chosen
# as the constraints are read, so the wires must be known by then. The
# constraints' output loads in turn count only once the parasitics are read
# again.
proc read_parasitics {} {
  if { [catch {
    read_spef $::folder/wce_top_$::corner.spef
    foreach partition $::partitions {
      read_spef -path $partition $::folder/wce_position_$::corner.spef
    }
  } message] } {
    fail "parasitics not read: $message"
  }
}
read_parasitics
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# crossings into the partitions
# The top's crossing constraints end at the partitions' pins, which are no
# endpoints once the partitions are linked in. Flat, each bound runs through
# those pins to the synchronizer inside, and is the sum of the two levels'
# shares: 4.0 and 3.0 ns for the arm and configuration, 7.0 and 7.0 ns for
# the ring request and address.
if { $mode eq "func" } {
  set configuration [get_pins u_position*/cfg_*]
  set ring_request [get_pins {u_position*/rd_req u_position*/rd_addr*}]
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -through $configuration
  set_max_delay 14.0 -ignore_clock_latency -from [get_clocks hclk] -through $ring_request
  # synchronizers take any early arrival
  set_false_path -hold -from [get_clocks hclk] -through [concat $configuration $ring_request]
}

# annotation
# Drivers without a load, such as the memories' unused read ports, need no
# parasitics, and nor do nets that carry a constant from a tie cell, alone or
# through buffers, which the placement estimate leaves out. Of the other
# drivers only the share below, in percent, may lack them.
set unannotated_limit 0.1
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "annotation report not understood"
}
set loaded {}
set listed [string range $annotation 0 [string first "partially unannotated" $annotation]]
foreach line [split $listed "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { ![llength $driver] } {
    set driver [get_ports -quiet $name]
  }
  if { ![llength $driver] } {
    fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
    dict set loaded $name $driver
  }
}

# constant nets, from tie cells outward
set constant {}
set changed 1
while { $changed } {
  set changed 0
  dict for { name driver } $loaded {
    if { [dict exists $constant $name] || ![llength [get_pins -quiet $name]] } {
      continue
    }
    set fed 1
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
      if { [llength $source] != 1 || ![dict exists $constant [get_full_name $source]] } {
        set fed 0
        break
      }
    }
    if { $fed } {
      dict set constant $name 1
      set changed 1
    }
  }
}
set missing {}
foreach name [dict keys $loaded] {
  if { ![dict exists $constant $name] } {
    lappend missing $name
  }
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
set share [expr { 100.0 * ([llength $missing] + $partial) / $drivers }]
puts [format "annotation: %d drivers, %d unannotated, %d of them constant, %d others with loads, %d partly, %.3f%% missing" \
  $drivers $unannotated [dict size $constant] [llength $missing] $partial $share]
if { $share > $unannotated_limit } {
  fail [format "%.3f%% of the drivers lack parasitics, such as %s" $share [lrange $missing 0 4]]
}
