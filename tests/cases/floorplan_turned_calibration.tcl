# fails: macro_row
# the calibration grid turned half a turn in its place, so that lane 0 faces port 1
set grid [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" u_calib*]]
set box [$grid getBBox]
set x [$box xMin]
set y [$box yMin]
$grid setPlacementStatus PLACED
$grid setOrient R180
$grid setLocation $x $y
$grid setPlacementStatus FIRM
