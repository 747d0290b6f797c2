# SPARE USE

# A spare is used once an output of it is on a net, whatever the net, and then counts as design logic.
# A tie cell of a cluster is used once its net reaches anything but a free spare, which happens when a
# used spare keeps one of its inputs tied.
proc is_spare_name {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_output_on_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc spare_used {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return [spare_output_on_net $inst]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {[$load getName] eq [$inst getName]} {
        continue
      }
      if {![is_spare_name $load] || [spare_output_on_net $load]} {
        return 1
      }
    }
  }
  return 0
}

proc is_free_spare {inst} {
  return [expr {[is_spare_name $inst] && ![spare_used $inst]}]
}
