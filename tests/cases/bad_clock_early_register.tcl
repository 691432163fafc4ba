# ============================================================================
# bad_clock_early_register.tcl  register moved onto the first trunk net
# ============================================================================
#
# Writes CHECK_OUT from CHECK_DB with one register of the clk_core tree
# clocked from the first trunk net, far ahead of the rest of its domain. The
# clock check must reject the result.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set trunk [$block findNet clk_core_trunk_net_0]
if {$trunk eq "NULL"} {
    error "bad case: no clock trunk in $::env(CHECK_DB)"
}

# The trunk net is dont_touch in the layout, which forbids the new load
$trunk setDoNotTouch 0

set moved ""
foreach inst [$block getInsts] {
    if {[string match *u_dispatch* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $trunk
        set moved [$inst getName]
        break
    }
}
if {$moved eq ""} {
    error "bad case: no dispatch register found"
}
puts "bad case: $moved clocked from [$trunk getName]"
write_db $::env(CHECK_OUT)
