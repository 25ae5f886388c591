# FLOW SETTINGS
# Reads the exported settings of a flow configuration into a dict. A line
# 'include $(dir $(lastword $(MAKEFILE_LIST)))NAME' or 'include
# $(FLOW_DIR)/NAME' reads NAME from the same folder at that point, so that
# later settings override the included ones, as make does.
proc flow_settings { path {settings {}} } {
  if { $settings == "" } {
    set settings [dict create]
  }
  set config [open $path]
  set lines [split [read $config] \n]
  close $config
  foreach line $lines {
    if { [regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> name]
         || [regexp {^\s*include\s+\$\(FLOW_DIR\)/(\S+)\s*$} $line -> name] } {
      set settings [flow_settings [file join [file dirname $path] $name] $settings]
    } elseif { [regexp {^\s*include\s} $line] } {
      error "flow_settings: $path: include that names no file beside it: $line"
    } elseif { [regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  return $settings
}
