# Layout picture

read_db $::env(PICTURE_DATABASE)

# draw without a display
set ::env(QT_QPA_PLATFORM) offscreen

# colour the units
# Each unit of the floorplan's plan takes a highlight colour, the partitions' output
# units one colour between them, and the supply nets are hidden so that the cells show.
set units {}
if {[info exists ::env(PICTURE_UNITS)] && [file exists $::env(PICTURE_UNITS)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set channel [open $::env(PICTURE_UNITS)]
  while {[gets $channel line] >= 0} {
    set space [string first " " $line]
    set unit [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    set unit [regsub {[0-9]+$} $unit ""]
    if {[lsearch $units $unit] < 0} {
      lappend units $unit
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      gui::highlight_inst $name [lsearch $units $unit]
    }
  }
  close $channel
  puts "Colours by unit: [join [lmap unit $units {format "%d %s" [lsearch $units $unit] $unit}] {, }]"
}

# save a small image of the whole die
# The image stays under about 300 kB, so the width follows the die's shape.
set die [[ord::get_db_block] getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set width [expr {$aspect > 3.0 ? 1200 : 480}]
# The GUI draws nothing without an area, and only warns when it writes no file.
proc save_picture {file area width} {
  file delete $file
  save_image -area $area -width $width $file
  if {![file exists $file]} {
    error "no picture written to $file"
  }
}
save_picture $::env(PICTURE_FILE) [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $width
puts "Picture of $::env(PICTURE_DATABASE) in $::env(PICTURE_FILE), $width pixels wide"

# save the strip's rows in a west and an east half
if {[llength $units]} {
  set rows [[ord::get_db_block] getRows]
  set south [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]]
  set north [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]]
  set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
  foreach half {west east} west [list 0 $middle] east [list $middle [ord::dbu_to_microns [$die xMax]]] {
    set file [regsub {\.png$} $::env(PICTURE_FILE) _$half.png]
    save_picture $file [list $west [expr {$south - 25}] $east [expr {$north + 5}]] 1600
    puts "Rows from $west to $east um in $file"
  }
}
