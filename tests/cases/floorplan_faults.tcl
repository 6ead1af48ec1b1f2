read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# a bank turned with its pins away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
    $inst setPlacementStatus FIRM
    break
  }
}

# a bus input moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {bus_in[7]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 200}] 60000 [$die xMax] 60024

# scan input behind a net, past buffers, inverters and hold delay cells
proc scan_load {net} {
  set start [$net getName]
  set nets [list $net]
  for {set level 0} {$level < 16 && $nets ne ""} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB[1-4]x)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "no scan input behind $start"
}

# chain 5 cut after its first flop
set first [[scan_load [[$block findBTerm {scan_in[5]}] getNet]] getInst]
[scan_load [[$first findITerm QN] getNet]] disconnect

# chain 0 ending on the first stage of a read pointer synchronizer
# the stage leaves its place in the chain and is put between the last flop
# and scan_out, so the chain keeps its length and its clock
set stage [$block findInst {g_lane\[0\].u_rx.u_write.g_read_pointer\[1\].u_sync.stage\[0\]$_DFF_P_}]
if {$stage eq "NULL"} {
  error "no read pointer synchronizer in lane 0"
}
set input [$stage findITerm SI]
set output [[$stage findITerm QN] getNet]
set successor [scan_load $output]
set source [$input getNet]
$successor disconnect
$successor connect $source

set port [$block findBTerm {scan_out[0]}]
set end [$port getNet]
$port disconnect
$input disconnect
$input connect $end
$port connect $output

write_db $::env(FAULTY_DB)
