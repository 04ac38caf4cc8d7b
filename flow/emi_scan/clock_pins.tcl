# buffer at the reg_clk pin
# the tree builder roots the register domain's tree among its registers, 0.8 mm from the pin, and that wire
# would load the chip's driver, where the block's timing view can hold it only as a lumped pin capacitance;
# a buffer at the pin keeps the wire inside the block's arcs, and the tree grows behind it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bterm [$block findBTerm reg_clk]
set box [$bterm getBBox]
set x [expr {double(min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])) / $dbu}]
set y [expr {double(min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - round(3.78 * $dbu))) / $dbu}]
insert_buffer -net reg_clk -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name reg_clk_pin \
  -net_name reg_clk_pin
