# ----------------------------------------------------------------------------
# eco_moved_flop.tcl : ECO database with one register moved a site
# ----------------------------------------------------------------------------
# Bad input for check_flops.tcl: reads DATABASE, moves the first scan flop
# one placement site east and writes OUTPUT.

read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    puts "moved [$inst getName] from $x $y by $site"
    break
  }
}
write_db $::env(OUTPUT)
