# Settings of a level

# Source the ers level's settings of each name from flow/settings, then the level's own from
# SETTINGS_DIR where it has them. A level's folder holds only what differs from the ers level, so
# its file is read last and its values stand.
proc source_settings {args} {
  set folders [list $::env(FLOW_DIR)/settings]
  if {[info exists ::env(SETTINGS_DIR)] &&
      [file normalize $::env(SETTINGS_DIR)] ne [file normalize [lindex $folders 0]]} {
    lappend folders $::env(SETTINGS_DIR)
  }
  foreach name $args {
    set found 0
    foreach folder $folders {
      if {[file exists $folder/$name.tcl]} {
        uplevel #0 [list source $folder/$name.tcl]
        incr found
      }
    }
    if {!$found} {
      error "settings: no $name.tcl in [join $folders { or }]"
    }
  }
}
