# Bad input for the floorplan check: a copy of the placed slice (IN) with the
# SI of one scan flop moved to another chain's net, written to OUT
read_db $::env(IN)
set block [ord::get_db_block]
set flops [lsort [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set first [$block findInst [lindex $flops 100]]
set second [$block findInst [lindex $flops 4000]]
set si [$first findITerm SI]
$si disconnect
$si connect [[$second findITerm QN] getNet]
write_db $::env(OUT)
