# Bad input of the utilisation check: a core a tenth lower than the floorplan's
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set top [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
set core [$block getCoreArea]
puts "fault: core now [$core dx] x [$core dy]"

write_db $::env(FAULT_DIR)/utilisation.odb
