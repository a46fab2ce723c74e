# Cells that each hold repair adds, listed for the hold-buffer share

# The share is counted from these lists, not from instance names, so every repair that adds hold
# cells brackets its commands with hold_cells_begin and hold_cells_end. A list holds one line
# per added cell, the instance and its master, after a comment line that names the step.
proc hold_cells_begin {} {
  set ::hold_cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::hold_cells_before [$inst getName] 1
  }
}

proc hold_cells_end {folder step description} {
  file mkdir $folder/hold_cells
  set path $folder/hold_cells/$step.txt
  set added 0
  set list [open $path w]
  puts $list "# $description"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::hold_cells_before [$inst getName]]} {
      puts $list "[$inst getName] [[$inst getMaster] getName]"
      incr added
    }
  }
  close $list
  unset ::hold_cells_before
  puts "hold cells: $step added $added cells ($path)"
}
