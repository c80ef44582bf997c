# the second tree memory slides west onto the first
set block [ord::get_db_block]
set first [$block findInst {u_tree_memory.g_macro\[0\].u_sram.u_macro}]
set second [$block findInst {u_tree_memory.g_macro\[1\].u_sram.u_macro}]
$second setPlacementStatus PLACED
$second setLocation [expr {[[$first getBBox] xMax] - 2000}] [[$second getBBox] yMin]
$second setPlacementStatus FIRM
