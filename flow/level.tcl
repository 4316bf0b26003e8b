# Settings of a level

# Source the ers level's settings of each name from flow/settings, then the level's own from the
# folders that SETTINGS_DIR lists, in their order, where they have them. A level's folder holds only
# what differs from the folder before it, so the last file read sets the value.
proc source_settings {args} {
  set folders [list $::env(FLOW_DIR)/settings]
  if {[info exists ::env(SETTINGS_DIR)]} {
    foreach folder $::env(SETTINGS_DIR) {
      if {[file normalize $folder] ni [lmap known $folders {file normalize $known}]} {
        lappend folders $folder
      }
    }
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
