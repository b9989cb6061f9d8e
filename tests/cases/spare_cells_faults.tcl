read_db $::env(SPARE_FAULT_ODB)
set block [ord::get_db_block]

# one cell a site east, onto its neighbour
set moved [$block findInst spare_out0_2]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $site}] $y
$moved setPlacementStatus FIRM

# one flop freed for the placer
[$block findInst spare_regs1_14] setPlacementStatus PLACED

# a buffer on a tie net, as repair would add it without the net's dont_touch
set tie [$block findNet spare_delay0_low]
$tie setDoNotTouch 0
[$block findInst spare_delay0_2] setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] fault_tie_buffer]
set branch [odb::dbNet_create $block fault_tie_branch]
[$buffer findITerm A] connect $tie
[$buffer findITerm Y] connect $branch
set input [[$block findInst spare_delay0_2] findITerm A]
$input disconnect
$input connect $branch

# one flop taken off the clock
[[$block findInst spare_out5_14] findITerm CLK] disconnect

# one gate off its ground, as before the spares' global connection
set gate [$block findInst spare_regs2_5]
$gate setDoNotTouch 0
[$gate findITerm VSS] disconnect
$gate setDoNotTouch 1

write_db $::env(SPARE_FAULT_OUT)
