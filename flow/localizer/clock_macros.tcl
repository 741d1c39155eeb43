# ==========================================================================
# clock_macros.tcl : macro clock pins off the net before the tree
# ==========================================================================

# The tiles and SRAMs are clocked from branches of their own after the tree is built
# (clock_branches.tcl): the tiles early by their own insertion delay and the SRAMs early
# by the specified lead. Left on the net, the tree builder puts them on one macro tree
# with the SRAMs, which in top run 19e clocked the tiles' registers 1.30 to 1.81 ns
# after the top's and the SRAMs only 0.19 to 0.60 ns ahead of theirs.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  incr count
}
utl::info FLW 950 "clock: $count macro clock pins taken off [$clock_net getName] before the tree"
