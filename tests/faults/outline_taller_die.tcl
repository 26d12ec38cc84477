# deliberate test bug
# The die and the core grow by half to the north, so the outline is near 4:3 and the
# starting utilization falls to about 35 %.
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set growth [expr {[$core dy] / 2}]
$die set_yhi [expr {[$die yMax] + $growth}]
$core set_yhi [expr {[$core yMax] + $growth}]
$block setDieArea $die
$block setCoreArea $core
write_db $::env(DAMAGE_OUTPUT)
