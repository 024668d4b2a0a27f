# Worst setup and hold slack of the session, and at every port, in ps

proc slack_figures {} {
  set figures [dict create \
    setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach port [get_ports *] {
    dict set figures "port [get_full_name $port]" \
      [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $figures
}

proc write_slack {path} {
  set file [open $path w]
  dict for {key value} [slack_figures] {
    puts $file [list $key $value]
  }
  close $file
}

proc read_slack {path} {
  set file [open $path]
  set figures {}
  foreach line [split [read -nonewline $file] "\n"] {
    dict set figures {*}$line
  }
  close $file
  return $figures
}
