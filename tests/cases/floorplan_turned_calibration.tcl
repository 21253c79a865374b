# fails: macro_row
# the calibration grid turned the other way, so that lane 0 faces port 1
set grid [sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" u_calib*]]
$grid setPlacementStatus PLACED
$grid setOrient R90
$grid setPlacementStatus FIRM
