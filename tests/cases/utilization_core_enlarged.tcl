# eight rows added along the north edge, with the core and die taken up with them: about 2% more core area
set block [ord::get_db_block]
set north [lindex [$block getRows] 0]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] > [lindex [$north getOrigin] 1]} {
    set north $row
  }
}
set site [$north getSite]
lassign [$north getOrigin] x y
set orient [$north getOrient]
for {set index 1} {$index <= 8} {incr index} {
  set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  set y [expr {$y + [$site getHeight]}]
  odb::dbRow_create $block added_row_$index $site $x $y $orient HORIZONTAL [$north getSiteCount] [$north getSpacing]
}
set added [expr {8 * [$site getHeight]}]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $added}]]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $added}]]
