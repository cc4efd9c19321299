# ============================================================================
# pdn.tcl : power grid of a partition, pins on its top supply layer
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# extra straps: {layer net centre_x}
proc build_grid {extra} {
  global pdn_pin_layer pdn_straps sram_master macro_halo
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach strap $extra {
    lassign $strap layer net offset width pitch
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
      -number_of_straps 1 -nets $net
  }

  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # the SRAM supply pins are M4 bars across the whole macro, joined by the
  # core's M5 straps passing over it
  if {[llength [sram_instances]] > 0} {
    define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
    add_pdn_connect -grid sram -layers {M4 M5}
  }

  pdngen
}

# centres of a net's straps on a layer, in um
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend centres [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
      }
    }
  }
  lsort -real -unique $centres
}

# ----------------------------------------------------------------------------
# Standard cells and SRAMs
# ----------------------------------------------------------------------------

build_grid {}

# ----------------------------------------------------------------------------
# SRAM channels
# ----------------------------------------------------------------------------

# The rows of a channel between two SRAMs end at the halos, and the strap
# pitch does not meet every end, so a rail there ran 5 um past its last
# via, and the drop on VSS at such an end reached 1.02% against 1%. Every
# channel row end therefore gets a strap of each supply within
# pdn_channel_reach of it, placed clear of the other straps.
if {[llength [sram_instances]] > 0 && [info exists pdn_channel_layer]} {
  set block [ord::get_db_block]
  set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  lassign [lrange $pdn_straps 0 4] first_layer width spacing pitch offset
  set step [expr {$width + $spacing}]
  set all_centres {}
  foreach net {VDD VSS} {
    dict set centres $net [strap_centres $net $pdn_channel_layer]
    lappend all_centres {*}[dict get $centres $net]
  }
  # a single strap lands at the core edge plus its offset plus this shift
  set shift [expr {[lindex [lsort -real $all_centres] 0] - $core_x - $offset}]

  set srams [lsort -real -index 0 [lmap sram [sram_instances] {
    set box [$sram getBBox]
    list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  }]]
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
      if {$low >= [lindex $left 1] && $high <= [lindex $right 0]} {
        dict set ends "$low $high" 1
      }
    }
  }

  set extra {}
  dict for {segment unused} $ends {
    lassign $segment low high
    foreach {end inward} [list $low 1 $high -1] {
      foreach net {VDD VSS} {
        set fed 0
        foreach centre [dict get $centres $net] {
          if {$centre - $width / 2 >= $low && $centre + $width / 2 <= $high
              && abs($centre - $end) <= $pdn_channel_reach} {
            set fed 1
          }
        }
        if {$fed} {
          continue
        }
        set centre [expr {$end + $inward * ($width / 2 + 0.1)}]
        for {set try 0} {$try < 8} {incr try} {
          set clear 1
          foreach other $all_centres {
            if {abs($other - $centre) < 2 * $step - 1e-6} {
              set clear 0
            }
          }
          if {$clear} {
            break
          }
          set centre [expr {$centre + $inward * 2 * $step}]
        }
        set centre [expr {round($centre * 1000) / 1000.0}]
        lappend extra [list $pdn_channel_layer $net [expr {$centre - $core_x - $shift}] $width \
                         [expr {2 * [ord::dbu_to_microns [[$block getCoreArea] dx]]}]]
        lappend all_centres $centre
        dict lappend centres $net $centre
        puts [format "pdn: %s strap at %.3f um for the channel row end at %.3f um" $net $centre $end]
      }
    }
  }

  if {[llength $extra] > 0} {
    pdngen -ripup
    pdngen -reset
    build_grid $extra
  }
}

report_stage 3_pdn 0
save_stage 3_pdn
