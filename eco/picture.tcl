# ECO picture

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set ::env(QT_QPA_PLATFORM) offscreen

# show the cells without their wires
foreach kind {Signal Power Ground Clock Reset Scan Analog} {
  gui::set_display_controls "Nets/$kind" visible false
}

# mark the new cells
# The ECO stage lists them one a line. Gates and flops take two colours.
set channel [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DATABASE)"
  }
  set colour [expr {[string match *dfr* [[$inst getMaster] getName]] ? 1 : 0}]
  gui::highlight_inst $name $colour
  set box [$inst getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
puts "Marked [llength $names] cells"

# save the area around them
set margin 40
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
file delete $::env(PICTURE_FILE)
save_image -area $area -width 450 $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  error "no picture written to $::env(PICTURE_FILE)"
}
puts "Picture of $area um in $::env(PICTURE_FILE)"
