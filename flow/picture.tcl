# Layout picture

read_db $::env(PICTURE_DATABASE)

# draw without a display
set ::env(QT_QPA_PLATFORM) offscreen

# save a small image of the whole die
# The image stays under about 300 kB, so the width follows the die's shape.
set die [[ord::get_db_block] getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set width [expr {$aspect > 3.0 ? 1200 : 480}]
save_image -width $width $::env(PICTURE_FILE)
puts "Picture of $::env(PICTURE_DATABASE) in $::env(PICTURE_FILE), $width pixels wide"
