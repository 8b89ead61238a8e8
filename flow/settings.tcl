# Layout settings

# Take settings from the level's own file, then from config.mk, where make has not exported them
set flow_dir [file dirname [file normalize [info script]]]
set config_files [list [file join $flow_dir config.mk]]
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  set config_files [linsert $config_files 0 $::env(LEVEL_SETTINGS)]
}
foreach config_file $config_files {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      if {![info exists ::env($name)]} {
        while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> ref]} {
          set value [string map [list "\$($ref)" $::env($ref)] $value]
        }
        set ::env($name) $value
      }
    }
  }
  close $config
}
