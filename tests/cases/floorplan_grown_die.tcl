# Floorplan check case: die one site wider than the frozen outline
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 480}] [$die yMax]]
