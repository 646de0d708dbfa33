# Read the database of the stage that a picture shows (IMAGE_STAGE, 3_5_place_dp by default) and take the die's size
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_5_place_dp"}]
read_db $::env(FLOW_DIR)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
