set input 3_pdn.odb
source flow/open.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same size and flavour under the same name. ASAP7's
# scan flop has only QN, as the plain flops that synthesis uses, so every net stays as it is.
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable
    incr swapped
}
puts "scan swap: $swapped flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Every gate must open while the
# chains shift, so each SE pin not already on scan_en moves to it.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $enable} continue
    $pin disconnect
    $pin connect $enable
    incr opened
}
puts "scan swap: $opened clock gates opened by scan_en"

# SUPPLIES
global_connect

write_db $results/4_scan_swap.odb
