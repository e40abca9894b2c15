set database $::env(FLAT_DB)
set name $::env(FLAT_NAME)
set folder $::env(FLAT_DIR)
if { ![file readable $database] } {
  puts "flat_extract: FAIL no database $database"
  exit 1
}
file mkdir $folder

define_corners slow
foreach library $::env(FLAT_SLOW_LIBS) {
  read_liberty -corner slow $library
}
read_db $database

# netlist, without fill cells, which have no logic
write_verilog -remove_cells [get_lib_cells $::env(FILL_CELLS)] $folder/$name.v

# routed or not
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}

# parasitics at nominal
# The flow's wire values set the cut layers of the database to estimation
# figures a tenth of the kit's. Extraction takes the cut resistances of the
# technology LEF again, as sign-off does.
set nominal $folder/${name}_nominal.spef
if { $routed } {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  while { [gets $lef line] >= 0 } {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> found] } {
      set layer $found
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut($layer) 1
    } elseif { [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && [info exists cut($layer)] } {
      [$tech findLayer $layer] setResistance $ohms
      puts "cut $layer $ohms ohm"
    }
  }
  close $lef

  # fill of the GDS, as grounded metal
  # Fill is drawn in the GDS only. Added to the ground net as fill wires, it
  # enters extraction as grounded metal, which bounds the effect of the
  # floating fill from above.
  if { [info exists ::env(FLAT_FILL)] } {
    set fill $::env(FLAT_FILL)
    if { ![file readable $fill] } {
      puts "flat_extract: FAIL no fill rectangles $fill"
      exit 1
    }
    set grounds {}
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] eq "GROUND" } {
        lappend grounds $net
      }
    }
    if { [llength $grounds] != 1 } {
      puts "flat_extract: FAIL [llength $grounds] ground nets in $database, expected one"
      exit 1
    }
    set wire [odb::dbSWire_create [lindex $grounds 0] ROUTED]
    set stream [open $fill]
    set unit [expr { 1.0 / [$tech getDbUnitsPerMicron] }]
    if { [gets $stream header] < 0 || ![regexp {^dbu (\S+)$} $header -> fill_unit] || abs($fill_unit - $unit) > 1e-9 } {
      puts "flat_extract: FAIL $fill does not start with the database unit $unit"
      exit 1
    }
    set rectangles 0
    while { [gets $stream line] >= 0 } {
      if { ![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer_name x1 y1 x2 y2] } {
        puts "flat_extract: FAIL unparsed line in $fill: $line"
        exit 1
      }
      if { ![info exists fill_layer($layer_name)] } {
        set fill_layer($layer_name) [$tech findLayer $layer_name]
        if { $fill_layer($layer_name) eq "NULL" } {
          puts "flat_extract: FAIL unknown layer $layer_name in $fill"
          exit 1
        }
      }
      odb::dbSBox_create $wire $fill_layer($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
      incr rectangles
    }
    close $stream
    if { $rectangles == 0 } {
      puts "flat_extract: FAIL no fill rectangles in $fill"
      exit 1
    }
    puts "fill $rectangles rectangles from $fill"
  }

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $nominal
  set parasitics "extracted from the routed wires"
  if { [info exists rectangles] } {
    append parasitics " with $rectangles fill rectangles as grounded metal"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $nominal
  set parasitics "estimated from the placement"
}

# corners
# The kit's extraction rules are nominal. Capacitance is scaled up at the
# slow corner and down at the fast one by the spread that sign-off timing
# takes, and resistance stays nominal.
set stream [open $nominal]
set text [read $stream]
close $stream
foreach { corner scale } { slow 1.12 fast 0.88 } {
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] } {
    puts "flat_extract: FAIL $nominal has no capacitance unit of 1 PF"
    exit 1
  }
  set stream [open $folder/${name}_$corner.spef w]
  puts -nonewline $stream $scaled
  close $stream
}
file delete $nominal

# source of the figures
set sum [lindex [exec sha256sum $database] 0]
set stream [open $folder/$name.source w]
puts $stream "$name: $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, sha256 [string range $sum 0 15]), parasitics $parasitics"
close $stream
puts "flat_extract: $name from $database, parasitics $parasitics"
