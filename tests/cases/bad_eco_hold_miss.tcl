# ECO database with a planted hold miss at the bank inputs

read_db $::env(ODB)
set block [ord::get_db_block]

# Swap the delay cells in front of the bank inputs for buffers
# Each cell keeps its pins and nets, so the stage's extraction still fits, and
# every such pin loses about 0.6 ns of hold at slow.
set buffer [[ord::get_db] findMaster sg13g2_buf_1]
set planted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
      if {![[$driver getInst] swapMaster $buffer]} {
        error "could not swap [[$driver getInst] getName]"
      }
      incr planted
    }
  }
}
if {$planted == 0} {
  error "no delay cell drives a bank input"
}
puts "planted: $planted delay cells in front of bank inputs are now sg13g2_buf_1"
write_db $::env(OUT)
