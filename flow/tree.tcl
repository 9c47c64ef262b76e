# SRAM clock pins off the tree

# Move the SRAM clock pins to a net of their own, so that the tree builder
# neither balances them against the registers nor clusters the clock gates
# with them. flow/cts.tcl hangs them on an early branch after the tree.
set block [ord::get_db_block]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set moved 0
dict for {ring banks} [sram_instances] {
  dict for {bank inst} $banks {
    foreach pin {A_CLK B_CLK} {
      connect_pin $inst $pin $sram_net
      incr moved
    }
  }
}
utl::info FLW 971 "Moved $moved SRAM clock pins to sram_clock"
