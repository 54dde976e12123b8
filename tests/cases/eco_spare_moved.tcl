# Base layout with its NAND spares moved

source flow/common.tcl
read_db $::env(ECO_INPUT_DB)

# Move every spare NAND2 one site west
set moved 0
foreach inst [[block] getInsts] {
  if {[string match spare_*_nand* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 54}] $y
    $inst setPlacementStatus FIRM
    incr moved
  }
}
puts "test: moved $moved spare NAND2 cells one site west"
write_db $::env(ECO_MOVED_DB)
