set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# VT FLAVOURS
# The first flavour gives flops, taps and clock buffers, as in synthesis.
set vt_tags {}
foreach flavour $::env(ASAP7_USE_VT) {
  lappend vt_tags [dict get {LVT L RVT R SLVT SL} $flavour]
}
set primary_vt [lindex $vt_tags 0]

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Placement closes setup at the slow corner alone. The clock tree and routing stages
# load the fast corner as well, for hold (MTR_CORNERS = "slow fast").
set corners slow
if {[info exists ::env(MTR_CORNERS)]} {
  set corners $::env(MTR_CORNERS)
}
set corner_tags [dict create slow SS fast FF typical TT]
set vt_names [dict create L LVT R RVT SL SLVT]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_liberty {corner file} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $vt_tags {
    set flavour [dict get $vt_names $vt]
    read_corner_liberty $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    read_corner_liberty $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    read_corner_liberty $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    read_corner_liberty $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    read_corner_liberty $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  }
}

# Cells the tile never uses. DFFHQx4 has no scan twin, and the platform's
# fractional drive strengths crowd the rows.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Placement site
proc core_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site asap7sc7p5t"
}

# Parasitics and routing layers
proc tile_parasitics {} {
  source $::platform_dir/setRC.tcl

  # Clock nets run on M5, with well under half the resistance of the platform's
  # clock wire estimate.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
}

# Cell count
# Taps are left out of the shares, which makes the SLVT share the stricter one.
proc report_cells {stage file} {
  set counts [dict create total 0 taps 0 flops 0 gates 0 L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr counts total
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
      continue
    }
    set name [$master getName]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set cells [expr {[dict get $counts total] - [dict get $counts taps]}]
  set line [format "%-12s cells %6d (taps %4d more), flops %5d, clock gates %3d, LVT %5.1f%%, RVT %5.1f%%, SLVT %5.1f%%" \
    $stage $cells [dict get $counts taps] [dict get $counts flops] [dict get $counts gates] \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
  puts $line
  set channel [open $file a]
  puts $channel $line
  close $channel
}
