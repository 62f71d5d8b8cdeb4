read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# The first stage of a sync_cell is its register meta. It stays a plain flop
# outside every chain, because a scan path into it would be timed as a
# crossing and it can go metastable in capture.
set synchronizer_first_stage {\.meta(\$|$)}

# Each positive- or negative-edge flop with only QN has a scan twin of the
# same drive. The instance is created again on the twin's master, since
# swapMaster refuses masters with more pins.
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set region [$inst getRegion]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
}

set swapped 0
set synchronizers 0
set unscannable {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name] || [string match SDF* $name]} continue
  if {[regexp $synchronizer_first_stage [$inst getName]]} {
    incr synchronizers
    continue
  }
  if {![regexp {^DFF([HL])QNx([1-3])_(ASAP7_\w+)$} $name -> edge drive library]} {
    lappend unscannable "[$inst getName] ($name)"
    continue
  }
  replace_master $inst [$db findMaster SDF${edge}x${drive}_$library]
  incr swapped
}

if {[llength $unscannable]} {
  foreach line [lrange $unscannable 0 19] {
    puts "  $line"
  }
  error "scan_replace: [llength $unscannable] registers have no scan twin"
}
puts "scan_replace: $swapped flops replaced by scan flops, $synchronizers synchronizer first stages kept"

write_db $::env(OUTPUT_DB).partial
file rename -force $::env(OUTPUT_DB).partial $::env(OUTPUT_DB)
