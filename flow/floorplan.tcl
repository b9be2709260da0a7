namespace eval floorplan {
  # bands from south to north, in um
  variable margin 2.16
  variable south_band 38.88
  variable compare_band_min 15.12
  variable north_band 19.44

  # channels between macros, in um
  variable data_channel 16.2
  variable centre_gap 4.32
  variable tag_region_min 35.0
  variable rank_gap 2.16

  # macro corners sit on this pitch, common to the rows (0.27) and the M4 tracks (0.048)
  variable grid 2.16
  variable site 0.054

  proc snap {value pitch} {
    return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
  }

  proc snap_up {value pitch} {
    return [expr {round(ceil($value / $pitch - 1e-6)) * $pitch}]
  }

  proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "master $name is not loaded"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  }

  # x of every data macro's left edge, from the core's left edge, and the row's width
  proc data_columns {} {
    variable data_channel
    variable centre_gap
    variable site
    lassign [master_size fakeram7_2048x39] width
    set columns {}
    set x 0.0
    for {set pair 0} {$pair < 8} {incr pair} {
      if {$pair == 4} {
        set x [snap_up [expr {$x + $centre_gap}] $site]
      }
      lappend columns $x
      set x [snap_up [expr {$x + $width + $data_channel}] $site]
      lappend columns $x
      set x [snap_up [expr {$x + $width}] $site]
    }
    return [list $columns $x]
  }

  # x of the clock trunk, the middle of the centre gap, from the core's left edge
  proc trunk_x {} {
    variable centre_gap
    lassign [data_columns] columns
    return [expr {[lindex $columns 8] - $centre_gap / 2.0}]
  }

  # find instances by master and a pattern on the name with one captured index
  proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      if {[regexp $pattern [$inst getName] -> index]} {
        dict set found $index $inst
      }
    }
    return $found
  }
}
