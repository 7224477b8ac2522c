# Bad input for the supply gate: one flip-flop's VDD pin taken off its net, and one macro
# copy moved outside the core when the design has macros

source flow/common/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [[$inst getMaster] isSequential]} {
    $iterm disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
write_db $::env(BAD_DB)
