# A constant that no longer drives anything leaves its tie cell and any buffers in front of it unloaded.
proc remove_unloaded_drivers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set upstream ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$upstream eq ""} {
      return
    }
    set net $upstream
  }
}
