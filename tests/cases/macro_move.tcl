read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set moved ""
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $::env(CASE_MACRO)} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "macro move: $::env(CASE_MACRO) not found"
  exit 1
}

lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $::env(CASE_DX_NM) * $dbu / 1000}] $y
$moved setPlacementStatus $status
puts "macro move: [$moved getName] from $x to [lindex [$moved getLocation] 0]"

# written beside and renamed, so a linked copy of the build is left alone
write_db $::env(CASE_DB).new
file rename -force $::env(CASE_DB).new $::env(CASE_DB)
