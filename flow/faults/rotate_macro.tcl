# deliberate fault: one history bank turned R90 in the placed database, which the floorplan check must refuse
source [file join [file dirname [info script]] .. common.tcl]

read_db $pnr_dir/6_place.odb
set bank [bank_instance 0]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM
puts "[$bank getName] turned [$bank getOrient]"
write_db $pnr_dir/6_place.odb
