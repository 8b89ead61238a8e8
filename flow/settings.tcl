# Layout settings

# Take settings from config.mk where make has not exported them
set flow_dir [file dirname [file normalize [info script]]]
set config [open [file join $flow_dir config.mk]]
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
