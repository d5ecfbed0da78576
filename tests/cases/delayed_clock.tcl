# Bad routed database for the clock report: the first two levels of the clk tree made of delay cells
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# The delay cell keeps a buffer's pin names, so the nets and their parasitics stay as extracted.
set nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        puts "[$inst getName] ([[$inst getMaster] getName]) is now sg13g2_dlygate4sd3_1"
        $inst swapMaster $delay_master
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set nets $next
}
if {$nets eq {}} {
  error "no buffer behind the clk port"
}
write_db $::env(BAD_ODB)
