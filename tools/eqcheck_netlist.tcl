# laypnr script: Verilog of a placed database, whole and without the scan outputs

read_db $::env(DB_IN)
set block [ord::get_db_block]
set out $::env(NETLIST_DIR)

write_verilog $out/europa_tag.v

# The RTL ties scan_out low while the chains drive it, so these ports are compared in neither
# design. Their buffers stay behind as cells that nothing reads. The layout keeps port nets
# dont_touch, which only this copy gives up.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 24} {
    error "expected 24 scan_out ports, found $removed"
}
write_verilog $out/europa_tag_no_scan_out.v
