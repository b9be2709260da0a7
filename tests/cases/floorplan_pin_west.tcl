# a response pin moved to the west end of the south edge
set pin [lindex [[[ord::get_db_block] findBTerm {rsp_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 1000 0 [expr {1000 + $width}] $height
