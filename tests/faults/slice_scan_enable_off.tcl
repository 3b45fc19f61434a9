# deliberate test bug: slice 3's scan_en pin moved off the top's scan_en onto a net of its own
read_db build/flow_top/stitch.odb
set block [ord::get_db_block]
set slice [$block findInst {g_slice\[3\].u_slice}]
set pin [$slice findITerm scan_en]
$pin disconnect
$pin connect [odb::dbNet_create $block fault_scan_en]
puts "slice_scan_enable_off: [$slice getName]/scan_en now on [[$pin getNet] getName]"
write_db build/flow_top/stitch.odb
