# ----------------------------------------------------------------------------
# utilization_core_shrunk.tcl : partition outline a tenth too narrow
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set cut  [expr {[$core dx] / 10}]
$block setDieArea  [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $cut}] [$die yMax]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]]
